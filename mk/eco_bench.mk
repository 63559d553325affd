# Revision 2 bench checks

ECO_MUTANT_DIR = build/eco_mutants

# Hand-made mutants of the discard logic, each of which some revision 2 run must catch
.PHONY: eco-mutants
eco-mutants: eco-rtl eco-tb
	python3 scripts/hand_mutants.py --set eco --rtl $(ECO_DIR)/rtl --bench $(ECO_DIR)/tb/eq_model_pkg.sv \
		--bench $(ECO_DIR)/tb/bojnice_eq_tb.sv --out $(ECO_MUTANT_DIR) \
		--sim "$(bench_sim)" --model $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --model $(SRAM_MODEL)
