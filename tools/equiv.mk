# Equivalence of the placed netlist with the RTL

ifeq ($(origin layout_check),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/checks.mk
endif

EQUIVALENCE ?= eqcheck
EQUIV_ROOT := $(abspath $(TOOLS_ROOT)/..)
EQUIV_BUILD ?= $(EQUIV_ROOT)/build/checks/equiv
EQUIV_BUDGET ?= 1800
EQUIV_THREADS ?= 4
EQUIV_ODB ?= $(EQUIV_ROOT)/build/flow/3_place.odb
EQUIV_STAGES ?= $(EQUIV_ROOT)/build/flow/synth/stages
EQUIV_RTL := $(EQUIV_ROOT)/rtl/vtu_pkg.sv $(filter-out %/vtu_pkg.sv,$(sort $(wildcard $(EQUIV_ROOT)/rtl/vtu*.sv)))
EQUIV_REFERENCE_LIBS := $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64,$(ASAP7)/lib/NLDM/$(macro).lib)

# Liberty list of the job file
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
EQUIV_LIBERTY := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(patsubst %,'%',$(CHECK_LIBERTY))))

.PHONY: equiv equiv-case

# Prove the placed netlist equal to the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder of
# the build, with its inputs one folder below. Scan is held off and the scan outputs are left out of both sides.
# Some array reads of the RTL can pass the end, which the reference writes as x and synthesis fills with any
# value, so the job takes an x of the RTL as free to match.
equiv: $(EQUIV_ROOT)/build/flow/3_place.def
	@rm -rf $(EQUIV_BUILD) && mkdir -p $(EQUIV_BUILD)/in
	@echo "equiv: netlist from $(EQUIV_ODB)"
	$(call layout_netlist,$(EQUIV_ODB),$(EQUIV_BUILD)/in/net.v,DROP_PORTS='scan_out*')
	@echo "equiv: reference from the RTL with MISS_ENTRIES=$(MISS_ENTRIES)"
	@$(GATESYN) ref --top vtu -G MISS_ENTRIES=$(MISS_ENTRIES) $(addprefix --lib ,$(EQUIV_REFERENCE_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_BUILD)/in/ref.findings -o $(EQUIV_BUILD)/in/ref.v $(EQUIV_RTL) \
	  >$(EQUIV_BUILD)/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/ref.log; exit 1; }
	@cp -r $(EQUIV_STAGES) $(EQUIV_BUILD)/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' $(TOOLS_ROOT)/equiv.yaml >$(EQUIV_BUILD)/job.yaml
	@echo "equiv: proving, at most $(EQUIV_BUDGET) s"
	@cd "$$(realpath $(EQUIV_BUILD))" && $(EQUIVALENCE) --config job.yaml >run.log 2>&1; status=$$?; \
	  tail -20 run.log; \
	  if [ $$status -eq 0 ]; then echo "PASS equiv: the placed netlist equals the RTL"; \
	  else echo "FAIL equiv: exit $$status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"; exit 1; fi

# Show the check failing on a wrong gate
EQUIV_CASE := $(EQUIV_ROOT)/build/checks/equiv_case
equiv-case: $(EQUIV_ROOT)/build/flow/3_place.def
	@mkdir -p $(EQUIV_CASE)
	@ODB=$(EQUIV_ODB) DAMAGED=$(EQUIV_CASE)/swapped.odb $(LAYPNR) -exit $(EQUIV_ROOT)/tests/cases/equiv_bad/swap_gate.tcl \
	  >$(EQUIV_CASE)/swap.log 2>&1 || { tail -20 $(EQUIV_CASE)/swap.log; exit 1; }
	@grep '^swap:' $(EQUIV_CASE)/swap.log
	@if $(MAKE) --no-print-directory equiv EQUIV_ODB=$(EQUIV_CASE)/swapped.odb EQUIV_BUILD=$(EQUIV_CASE)/run; then \
	  echo "FAIL equiv-case: the check passed a netlist with a wrong gate"; exit 1; \
	else echo "PASS equiv-case: the check failed on the wrong gate, as it must"; fi
