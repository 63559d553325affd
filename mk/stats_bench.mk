# Error statistics at the top's ports, and the faults that the statistics bench must catch

STATS_BENCH_DIR = build/stats_bench
STATS_MUTANT_DIR = build/stats_mutants
STATS_BENCH_FILES = rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(wildcard rtl/*.sv)) $(SRAM_MODEL) \
	$(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/eq_model_pkg.sv tests/stats/stats_tb.sv

.PHONY: stats-bench stats-mutants
stats-bench: SHELL = /bin/bash
stats-bench:
	@mkdir -p $(STATS_BENCH_DIR)
	@printf '%s\n' $(STATS_BENCH_FILES) > $(STATS_BENCH_DIR)/files.f
	@$(call run_sim,stats-bench,stats_tb,$(STATS_BENCH_DIR)/files.f,$(STATS_BENCH_DIR)/sim.log)

# Each fault replaces a piece of eq_stats that must occur exactly once
stats-mutants:
	python3 scripts/hand_mutants.py --set stats --rtl rtl --bench tb/eq_model_pkg.sv \
		--bench tests/stats/stats_tb.sv --out $(STATS_MUTANT_DIR) \
		--sim "$(call top_sim,stats_tb)" --model $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		--model $(SRAM_MODEL)
