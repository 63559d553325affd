# Partition budgets at the top

# Time that every path at a partition pin spends outside the partition,
# against the partition's own budget. On the final layout the minimum side
# follows, flat (make crossings). The top's final timing comes from its
# sign-off run, with the partitions' routed views. BUDGET_STAGE=place
# measures the top's placed layout instead.
BUDGET_PARTITIONS = eq_lane eq_train
BUDGET_STAGE ?= final
# BUDGET_VIEWS_NAME names another folder of a partition's views, such as
# revision 2's.
budget_views = $(foreach name,$(BUDGET_PARTITIONS),$(or $(BUDGET_VIEWS_$(name)),$(FLOW_ROOT)/$(name)/views)/$(name)_$(1).lib)

.PHONY: budgets
budgets: export TIMING_DESIGN = bojnice_eq
budgets: export TIMING_PARTITIONS =
budgets: export TIMING_MODE = func
budgets: export BUDGET_PARTITIONS := $(BUDGET_PARTITIONS)
budgets: export BUDGET_STAGE := $(BUDGET_STAGE)
budgets: export BUDGET_LOG = $(CHECK_DIR)/budgets.$(BUDGET_STAGE).log
budgets: export SLOW_LIB_FILES = $(call lib_set,SS) $(call budget_views,slow)
budgets: export FAST_LIB_FILES = $(call lib_set,FF) $(call budget_views,fast)
budgets:
	@$(call run_timing,budgets,scripts/budgets.tcl,$(CHECK_DIR)/budgets.$(BUDGET_STAGE).log)
ifeq ($(BUDGET_STAGE),final)
	@$(MAKE) --no-print-directory crossings
endif
