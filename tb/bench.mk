# Testbench runs in the simulator

BENCH_DIR = build/bench_sim
BENCH_TESTS ?= workload train_waits host_collide saturation leak_mirror resweep axi_corners reset_clk \
	reset_axi reset_min reset_broadcast statistics
BENCH_FILES = rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(wildcard rtl/*.sv)) $(SRAM_MODEL) \
	$(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/eq_model_pkg.sv tb/bojnice_eq_tb.sv \
	tb/eq_macro_scan_check.sv

# Run every test with the SRAM macro checker bound
.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/$$test.log; \
		if $(call run_bench,$(BENCH_DIR)/files.f,+test=$$test +seed=1 +macro_check,$$log) \
			&& tail -n 1 $$log | grep -q '^BENCH PASS'; then \
			echo "PASS bench $$test"; \
		else \
			echo "FAIL bench $$test, see $$log"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
