# Revision 2 bench checks

ECO_MUTANT_DIR = build/eco_mutants

# Hand-made mutants of the discard logic, each of which some revision 2 run must catch
.PHONY: eco-mutants
eco-mutants: eco-rtl eco-tb
	python3 scripts/eco_mutants.py --rtl $(ECO_DIR)/rtl --tb $(ECO_DIR)/tb --out $(ECO_MUTANT_DIR) \
		--sim "$(bench_sim)" --model $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --model $(SRAM_MODEL)
