# Tool calls of the own checks

TOOLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
POPPY ?= poppy
ASAP7 := $(FLOW_HOME)/platforms/asap7

# Slow-corner Liberty of every threshold, and the SRAM views
CHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 \
  SIMPLE_$(vt)_SS_nldm_211120,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
  $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64,$(ASAP7)/lib/NLDM/$(macro).lib)

# Layout tool session of a check
# $(call layout_check,SCRIPT,LOG,VARIABLES) is one shell command. The script's own lines are shown, and the whole
# output stays in LOG.
layout_check = mkdir -p $(dir $(2)) && ( env $(3) $(LAYPNR) -exit $(1) >$(2) 2>&1; status=$$?; \
  grep -v -E '^(read |wrote |generated-by|\[INFO |\[WARNING STA-11(22|40)\])' $(2) | tail -40; exit $$status )

# Damage a layout database for a bad case
# $(call layout_edit,SCRIPT,LOG,VARIABLES) is one shell command.
layout_edit = mkdir -p $(dir $(2)) && ( env $(3) $(LAYPNR) -exit $(1) >$(2) 2>&1 || { tail -20 $(2); exit 1; } )

# Write a netlist from a layout database
# $(call layout_netlist,ODB,NETLIST,VARIABLES): taps, fill and decaps, which have no function, are left out, and so
# are the ports that DROP_PORTS matches.
define layout_netlist
	@mkdir -p $(dir $(2))
	@env ODB=$(1) NETLIST=$(2) $(3) $(LAYPNR) -exit $(TOOLS_ROOT)/write_netlist.tcl >$(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Kit cell models for every threshold
# The kit has models of the RVT cells only. The LVT and SLVT cells have the same function, so copies under
# their names stand in for them, outside the repository.
CELL_MODELS := $(abspath $(TOOLS_ROOT)/../build/checks/cells)
$(CELL_MODELS)/done:
	@mkdir -p $(@D)
	@echo "cell models: LVT and SLVT copies of the kit's RVT models in $(@D)"
	@for model in $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  cp $$model $(@D)/; \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model >$(@D)/$$(basename $$model .v)_$$vt.v; done; \
	done
	@touch $@

# Four-state simulation of a check
# $(call simulate,LOG,WORDS) is one shell command, which passes only on exit 0 with a PASS line.
simulate = mkdir -p $(dir $(1)) && ( $(POPPY) sim $(2) >$(1) 2>&1; status=$$?; \
  grep -v -E '^\S+: warning: ' $(1) | tail -40; [ $$status -eq 0 ] && grep -q '^PASS ' $(1) )

# Bench runs of a check, one thread each
BENCH_SIM_OPTIONS := --threads 1 --build-threads 3
