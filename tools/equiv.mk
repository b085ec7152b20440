# Equivalence of the placed netlist with the RTL

ifeq ($(origin layout_check),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/checks.mk
endif

EQUIVALENCE ?= eqcheck
EQUIV_ROOT := $(abspath $(TOOLS_ROOT)/..)
EQUIV_BUDGET ?= 1800
EQUIV_THREADS ?= 4

# Level
# A derivative is proved against its patched RTL copy, at its own miss table size, and a level on another
# level's outline against that level's copy.
ifeq ($(or $(LEVEL),vtu),vtu)
EQUIV_FLOW := $(EQUIV_ROOT)/build/flow
EQUIV_RTL_DIR := $(EQUIV_ROOT)/rtl
EQUIV_BUILD ?= $(EQUIV_ROOT)/build/checks/equiv
else
EQUIV_FLOW := $(EQUIV_ROOT)/build/$(LEVEL)/flow
EQUIV_RTL_DIR := $(EQUIV_ROOT)/build/$(or $(SOURCE_LEVEL),$(LEVEL))/rtl
EQUIV_BUILD ?= $(EQUIV_ROOT)/build/$(LEVEL)/checks/equiv
endif
EQUIV_ODB ?= $(EQUIV_FLOW)/3_place.odb
EQUIV_STAGES ?= $(EQUIV_FLOW)/synth/stages
EQUIV_RTL = $(EQUIV_RTL_DIR)/vtu_pkg.sv $(filter-out %/vtu_pkg.sv,$(sort $(wildcard $(EQUIV_RTL_DIR)/vtu*.sv)))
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
equiv: $(EQUIV_FLOW)/3_place.def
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
EQUIV_CASE := $(dir $(EQUIV_BUILD))equiv_case
equiv-case: $(EQUIV_FLOW)/3_place.def
	@mkdir -p $(EQUIV_CASE)
	@ODB=$(EQUIV_ODB) DAMAGED=$(EQUIV_CASE)/swapped.odb $(LAYPNR) -exit $(EQUIV_ROOT)/tests/cases/equiv_bad/swap_gate.tcl \
	  >$(EQUIV_CASE)/swap.log 2>&1 || { tail -20 $(EQUIV_CASE)/swap.log; exit 1; }
	@grep '^swap:' $(EQUIV_CASE)/swap.log
	@if $(MAKE) --no-print-directory equiv EQUIV_ODB=$(EQUIV_CASE)/swapped.odb EQUIV_BUILD=$(EQUIV_CASE)/run; then \
	  echo "FAIL equiv-case: the check passed a netlist with a wrong gate"; exit 1; \
	else echo "PASS equiv-case: the check failed on the wrong gate, as it must"; fi

# Prove the derivative's patched RTL equal to the released RTL
# Both sides are synthesized with the same MISS_ENTRIES, which replaces the default of the patched copy, and their
# registers keep their names. The two netlists are proved equal register by register first, which shows a wrong
# patch in seconds. Each netlist is then proved against the reference of the other side's RTL with the stages of
# its own synthesis as hints, because the checker takes only a netlist as the candidate.
EQUIV_GOLDEN_RTL ?= $(EQUIV_ROOT)/rtl
EQUIV_GOLDEN_NAME ?= released
EQUIV_PATCHED_RTL ?= $(EQUIV_ROOT)/build/vtu_miss16/rtl
EQUIV_PATCH_ENTRIES ?= 8
EQUIV_PATCH_BUILD ?= $(EQUIV_ROOT)/build/checks/equiv_patch
EQUIV_PATCH_MEMORY ?= 10
EQUIV_SDC := $(EQUIV_ROOT)/constraints/vtu_func.sdc

# Released side from the flow
# The flow of vtu synthesizes the released RTL with the same script and constraints, and the netlist and its
# stages come out the same on any thread count. A proof whose released side is that RTL at the flow's miss table
# size therefore copies the flow's synthesis instead of running its own, and the flow's stamps keep it current.
EQUIV_SHARED_GOLDEN = $(if $(and $(filter vtu,$(or $(LEVEL),vtu)),$(filter $(EQUIV_ROOT)/rtl,$(EQUIV_GOLDEN_RTL)),\
  $(filter $(MISS_ENTRIES),$(EQUIV_PATCH_ENTRIES)),$(filter $(EQUIV_SDC),$(FLOW_FUNC_SDC))),$(EQUIV_FLOW)/synth)

# $(call equiv_side,SIDE,RTL_DIR[,SYNTH_DIR]): reference and netlist of one side, the netlist copied from
# SYNTH_DIR where one is given
define equiv_side
	@rm -rf $(EQUIV_PATCH_BUILD)/$(1) && mkdir -p $(EQUIV_PATCH_BUILD)/$(1)/synth
	@echo "equiv-patch: reference and netlist of $(2) with MISS_ENTRIES=$(EQUIV_PATCH_ENTRIES)"
	@$(GATESYN) ref --top vtu -G MISS_ENTRIES=$(EQUIV_PATCH_ENTRIES) $(addprefix --lib ,$(EQUIV_REFERENCE_LIBS)) \
	  --findings $(EQUIV_PATCH_BUILD)/$(1)/ref.findings -o $(EQUIV_PATCH_BUILD)/$(1)/ref.v \
	  $(2)/vtu_pkg.sv $(filter-out %/vtu_pkg.sv,$(sort $(wildcard $(2)/vtu*.sv))) \
	  >$(EQUIV_PATCH_BUILD)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_PATCH_BUILD)/$(1)/ref.log; exit 1; }
	$(if $(3),@echo "equiv-patch: netlist of $(2) taken from $(3)")
	$(if $(3),@cp -r $(3)/. $(EQUIV_PATCH_BUILD)/$(1)/synth/)
	$(if $(3),,@env SYNTH_DIR=$(EQUIV_PATCH_BUILD)/$(1)/synth RTL_DIR=$(2) SDC_FILE=$(EQUIV_SDC) \
	  MISS_ENTRIES=$(EQUIV_PATCH_ENTRIES) NUM_CORES=$(EQUIV_THREADS) PLATFORM_DIR=$(ASAP7) $(GATESYN) $(TOOLS_ROOT)/synth.tcl \
	  >$(EQUIV_PATCH_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(EQUIV_PATCH_BUILD)/$(1)/synth/synth.log; exit 1; })
endef

# $(call equiv_run,FOLDER,WHAT): the checker in FOLDER, with its answer and time
define equiv_run
	@echo "equiv-patch: proving $(2), at most $(EQUIV_BUDGET) s"
	@cd "$$(realpath $(1))" && start=$$(date +%s); $(EQUIVALENCE) --config job.yaml >run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; echo "equiv-patch: $(2) took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ]; then echo "PASS equiv-patch: $(2), equivalent"; \
	  else echo "FAIL equiv-patch: $(2), exit $$status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"; \
	  exit 1; fi
endef

# $(call equiv_netlists,GOLDEN,CANDIDATE): the two netlists, register by register
define equiv_netlists
	@rm -rf $(EQUIV_PATCH_BUILD)/netlists && mkdir -p $(EQUIV_PATCH_BUILD)/netlists/in
	@cp $(EQUIV_PATCH_BUILD)/$(1)/synth/vtu.v $(EQUIV_PATCH_BUILD)/netlists/in/golden.v
	@cp $(EQUIV_PATCH_BUILD)/$(2)/synth/vtu.v $(EQUIV_PATCH_BUILD)/netlists/in/net.v
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@MEMORY@|$(EQUIV_PATCH_MEMORY)|' $(TOOLS_ROOT)/equiv_pair.yaml >$(EQUIV_PATCH_BUILD)/netlists/job.yaml
	$(call equiv_run,$(EQUIV_PATCH_BUILD)/netlists,$(2) netlist against the $(1) netlist register by register)
endef

# $(call equiv_cross,CANDIDATE,GOLDEN): the netlist of one side against the reference of the other
define equiv_cross
	@rm -rf $(EQUIV_PATCH_BUILD)/$(1)_on_$(2) && mkdir -p $(EQUIV_PATCH_BUILD)/$(1)_on_$(2)/in
	@cp $(EQUIV_PATCH_BUILD)/$(2)/ref.v $(EQUIV_PATCH_BUILD)/$(2)/ref.v.boxes $(EQUIV_PATCH_BUILD)/$(1)_on_$(2)/in/
	@cp $(EQUIV_PATCH_BUILD)/$(1)/synth/vtu.v $(EQUIV_PATCH_BUILD)/$(1)_on_$(2)/in/net.v
	@cp -r $(EQUIV_PATCH_BUILD)/$(1)/synth/stages $(EQUIV_PATCH_BUILD)/$(1)_on_$(2)/in/stages
	@{ sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  $(TOOLS_ROOT)/equiv.yaml; echo 'budget_rss_gb: $(EQUIV_PATCH_MEMORY)'; } >$(EQUIV_PATCH_BUILD)/$(1)_on_$(2)/job.yaml
	$(call equiv_run,$(EQUIV_PATCH_BUILD)/$(1)_on_$(2),$(1) netlist against the $(2) RTL)
endef

.PHONY: equiv-patch equiv-patch16 equiv-patch1125 equiv-patch-case

equiv-patch: $(if $(filter $(EQUIV_ROOT)/build/%,$(EQUIV_GOLDEN_RTL) $(EQUIV_PATCHED_RTL)),derivative-rtl) \
  $(if $(EQUIV_SHARED_GOLDEN),$(EQUIV_SHARED_GOLDEN)/vtu.v)
	$(call equiv_side,$(EQUIV_GOLDEN_NAME),$(EQUIV_GOLDEN_RTL),$(EQUIV_SHARED_GOLDEN))
	$(call equiv_side,patched,$(EQUIV_PATCHED_RTL))
	$(call equiv_netlists,$(EQUIV_GOLDEN_NAME),patched)
	$(call equiv_cross,patched,$(EQUIV_GOLDEN_NAME))
	$(call equiv_cross,$(EQUIV_GOLDEN_NAME),patched)
	@echo "PASS equiv-patch: the patched RTL equals the $(EQUIV_GOLDEN_NAME) RTL at MISS_ENTRIES=$(EQUIV_PATCH_ENTRIES)"

# Prove the same at the derivative's size
equiv-patch16:
	@$(MAKE) --no-print-directory equiv-patch EQUIV_PATCH_ENTRIES=16 EQUIV_PATCH_BUILD=$(EQUIV_ROOT)/build/checks/equiv_patch16

# Prove the speed grade's combinational patches equal to the 16-entry derivative's patched RTL
equiv-patch1125:
	@$(MAKE) --no-print-directory equiv-patch EQUIV_PATCH_ENTRIES=16 EQUIV_GOLDEN_RTL=$(EQUIV_ROOT)/build/vtu_miss16/rtl \
	  EQUIV_GOLDEN_NAME=vtu_miss16 EQUIV_PATCHED_RTL=$(EQUIV_ROOT)/build/vtu_1125/rtl \
	  EQUIV_PATCH_BUILD=$(EQUIV_ROOT)/build/checks/equiv_patch1125

# Show the proof failing on a wrong patch
# The wrong patch takes the page size of a bypassed fill from the entry at the queue head. The case passes only
# on the checker's answer "not equivalent", not on a refusal or a run out of budget.
EQUIV_PATCH_CASE := $(EQUIV_ROOT)/build/checks/equiv_patch_case
equiv-patch-case:
	@rm -rf $(EQUIV_PATCH_CASE) && mkdir -p $(EQUIV_PATCH_CASE)/copy/rtl
	@cp $(EQUIV_ROOT)/rtl/*.sv $(EQUIV_PATCH_CASE)/copy/rtl/
	@for file in $(sort $(wildcard $(EQUIV_ROOT)/tests/cases/patch_bad/*.patch)); do \
	  echo "equiv-patch-case: applying $$(basename $$file)"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(EQUIV_PATCH_CASE)/copy -i $$file \
	    >$(EQUIV_PATCH_CASE)/patch.log 2>&1 || { cat $(EQUIV_PATCH_CASE)/patch.log; exit 1; }; \
	done
	@$(MAKE) --no-print-directory equiv-patch EQUIV_PATCHED_RTL=$(EQUIV_PATCH_CASE)/copy/rtl \
	  EQUIV_PATCH_BUILD=$(EQUIV_PATCH_CASE)/run >$(EQUIV_PATCH_CASE)/run.log 2>&1; status=$$?; \
	  sed 's/^/  /' $(EQUIV_PATCH_CASE)/run.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL equiv-patch-case: the check passed a wrong patch"; exit 1; \
	  elif grep -q '^FAIL equiv-patch: .*, exit 1 ' $(EQUIV_PATCH_CASE)/run.log; then \
	    echo "PASS equiv-patch-case: the check found the wrong patch not equivalent, as it must"; \
	  else echo "FAIL equiv-patch-case: the check stopped without the answer 'not equivalent'"; exit 1; fi
