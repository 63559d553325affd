# Revision 2 bench checks

ECO_DIR = build/eco
ECO_MUTANT_DIR = build/eco_mutants

# Hand-made mutants of the discard logic, each of which some revision 2 run must catch
.PHONY: eco-mutants
eco-mutants: $(ECO_DIR)/rtl/eq_train.sv $(ECO_DIR)/tb/bojnice_eq_tb.sv
	python3 scripts/eco_mutants.py --rtl $(ECO_DIR)/rtl --tb $(ECO_DIR)/tb --out $(ECO_MUTANT_DIR) \
		--sim "$(bench_sim)" --model $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --model $(SRAM_MODEL)
