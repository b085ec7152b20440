# Equivalence of the reset-token ECO with its patched RTL

ifeq ($(origin EQUIV_REFERENCE_LIBS),undefined)
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv.mk
endif

# Inputs
# A proof of the ECO's netlist straight against the patched RTL ran out of its 1,800 s without an answer, since
# the stages of vtu's synthesis no longer lead from that RTL to the netlist. The proof therefore goes through the
# level's reference netlist, which synthesis made from the patched RTL with the same register names: that netlist
# is proved equal to the RTL with the stages of its own synthesis as hints, and the ECO's netlist equal to it
# register by register, as equiv-patch proves two netlists.
TOKEN_EQUIV_RTL := $(EQUIV_ROOT)/build/vtu_token_eco/rtl
TOKEN_EQUIV_SOURCES = $(TOKEN_EQUIV_RTL)/vtu_pkg.sv $(filter-out %/vtu_pkg.sv,$(sort $(wildcard $(TOKEN_EQUIV_RTL)/vtu*.sv)))
TOKEN_EQUIV_ENTRIES := 8
TOKEN_EQUIV_SYNTH := $(EQUIV_ROOT)/build/vtu_token_eco/flow/synth
TOKEN_EQUIV_ODB ?= $(EQUIV_ROOT)/build/vtu_token_eco/eco/6_final.odb
TOKEN_EQUIV_BUILD ?= $(EQUIV_ROOT)/build/vtu_token_eco/equiv
TOKEN_EQUIV_REFERENCE := $(EQUIV_ROOT)/build/vtu_token_eco/equiv_reference

.PHONY: equiv-token equiv-token-case

# $(call token_equiv_run,FOLDER,WHAT): the checker in FOLDER, with its answer and time
define token_equiv_run
	@echo "equiv-token: proving $(2), at most $(EQUIV_BUDGET) s on $(EQUIV_THREADS) threads"
	@cd "$$(realpath $(1))" && start=$$(date +%s); $(EQUIVALENCE) --config job.yaml >run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; echo "equiv-token: $(2) took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ]; then echo "PASS equiv-token: $(2), equivalent"; \
	  else echo "FAIL equiv-token: $(2), exit $$status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"; \
	  exit 1; fi
endef

# Reference of the patched RTL and the reference netlist, both without the scan outputs
# The reference netlist ties the scan outputs low, so they are cut off it as the layout's are.
# Each rule removes only its own files, since the two are made side by side under make -j and share the folder.
$(TOKEN_EQUIV_REFERENCE)/ref.v: $(TOKEN_EQUIV_SOURCES)
	@mkdir -p $(@D) && rm -f $@ $@.new $@.boxes $@.new.boxes $(@D)/ref.findings $(@D)/ref.log
	@echo "equiv-token: reference from $(TOKEN_EQUIV_RTL) with MISS_ENTRIES=$(TOKEN_EQUIV_ENTRIES)"
	@$(GATESYN) ref --top vtu -G MISS_ENTRIES=$(TOKEN_EQUIV_ENTRIES) $(addprefix --lib ,$(EQUIV_REFERENCE_LIBS)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@.new $(TOKEN_EQUIV_SOURCES) \
	  >$(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@mv $@.new.boxes $@.boxes && mv $@.new $@

$(TOKEN_EQUIV_REFERENCE)/synth.v: $(TOKEN_EQUIV_SYNTH)/vtu.v
	@test -f $< || { echo "FAIL equiv-token: no reference netlist $<, run make synth-netlist LEVEL=vtu_token_eco"; exit 1; }
	@mkdir -p $(@D)
	@sed -e 's/, scan_out);$$/);/' -e '/^ *output \[15:0\] scan_out;$$/d' -e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' $< >$@.new
	@if grep -q scan_out $@.new; then echo "FAIL equiv-token: scan_out is still in $@"; exit 1; fi
	@mv $@.new $@

# Prove the reference netlist equal to the patched RTL
$(TOKEN_EQUIV_REFERENCE)/proved: $(TOKEN_EQUIV_REFERENCE)/ref.v $(TOKEN_EQUIV_REFERENCE)/synth.v
	@rm -f $@ && rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl/in
	@cp $(@D)/ref.v $(@D)/ref.v.boxes $(@D)/rtl/in/
	@cp $(@D)/synth.v $(@D)/rtl/in/net.v
	@cp -r $(TOKEN_EQUIV_SYNTH)/stages $(@D)/rtl/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' $(TOOLS_ROOT)/equiv.yaml >$(@D)/rtl/job.yaml
	$(call token_equiv_run,$(@D)/rtl,the reference netlist against the patched RTL)
	@rm -rf $(@D)/rtl/in/stages
	@touch $@

# $(call token_equiv,ODB,FOLDER): prove the netlist of ODB equal to the reference netlist register by register, in
# FOLDER. Scan is held off and the scan outputs are left out of both sides, both clocks are listed and the
# wall-clock budget is EQUIV_BUDGET. Only the checker's exit 0 passes.
# Registers pair by name without synthesis's suffix after the '$', which names the inferred register type: the patch
# changed that type for miss_data[18:11], and with any register unpaired the checker finds a difference but gives
# no answer.
define token_equiv
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equiv-token: netlist from $(1)"
	$(call layout_netlist,$(1),$(2)/in/net.v.full,DROP_PORTS='scan_out*')
	@sed 's/\$$_[A-Z0-9_]*_ / /' $(2)/in/net.v.full >$(2)/in/net.v && rm $(2)/in/net.v.full
	@sed 's/\$$_[A-Z0-9_]*_ / /' $(TOKEN_EQUIV_REFERENCE)/synth.v >$(2)/in/golden.v
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@MEMORY@|$(EQUIV_PATCH_MEMORY)|' $(TOOLS_ROOT)/equiv_pair.yaml >$(2)/job.yaml
	$(call token_equiv_run,$(2),$(notdir $(1)) against the reference netlist register by register)
	@echo "PASS equiv-token: $(notdir $(1)) equals the patched RTL"
endef

# Prove the ECO's netlist equal to the patched RTL
equiv-token: $(TOKEN_EQUIV_REFERENCE)/proved
	$(call token_equiv,$(TOKEN_EQUIV_ODB),$(TOKEN_EQUIV_BUILD))

# Show the proof failing on a wrong connection
# The damaged copy compares vpn bit 9 with token bit 1 and vpn bit 10 with token bit 0. The case passes only on
# the checker's answer "not equivalent", not on a refusal or a run out of budget.
TOKEN_EQUIV_CASE := $(EQUIV_ROOT)/build/vtu_token_eco/equiv_case
equiv-token-case: $(TOKEN_EQUIV_REFERENCE)/proved
	@mkdir -p $(TOKEN_EQUIV_CASE)
	@$(call layout_edit,$(EQUIV_ROOT)/eco/vtu_token_eco/token_swap_case.tcl,$(TOKEN_EQUIV_CASE)/swap.log,\
	  ODB=$(TOKEN_EQUIV_ODB) DAMAGED=$(TOKEN_EQUIV_CASE)/swapped.odb)
	@grep '^token swap' $(TOKEN_EQUIV_CASE)/swap.log
	@$(MAKE) --no-print-directory equiv-token TOKEN_EQUIV_ODB=$(TOKEN_EQUIV_CASE)/swapped.odb \
	  TOKEN_EQUIV_BUILD=$(TOKEN_EQUIV_CASE)/run >$(TOKEN_EQUIV_CASE)/run.log 2>&1; status=$$?; \
	  sed 's/^/  /' $(TOKEN_EQUIV_CASE)/run.log; \
	  if [ $$status -eq 0 ]; then echo "FAIL equiv-token-case: the proof passed a wrong connection"; exit 1; \
	  elif grep -q '^FAIL equiv-token: .*, exit 1 ' $(TOKEN_EQUIV_CASE)/run.log; then \
	    echo "PASS equiv-token-case: the checker found the wrong connection not equivalent, as it must"; \
	  else echo "FAIL equiv-token-case: the proof stopped without the answer 'not equivalent'"; exit 1; fi
