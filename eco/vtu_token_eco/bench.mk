# Testbench of the reset-token ECO

TOKEN_BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ifeq ($(origin expect_failure),undefined)
include $(TOKEN_BENCH_ROOT)/checks/checks.mk
endif

# Sources of the patched level and of release 1.0's RTL with the patched bench
TOKEN_DESIGN := $(TOKEN_BENCH_ROOT)/designs/vtu_token_eco.json
token_design = $(shell python3 -c "import json; design = json.load(open('$(TOKEN_DESIGN)')); print($(1))")
TOKEN_ECO_RTL = $(addprefix $(TOKEN_BENCH_ROOT)/,$(call token_design,' '.join(design['files'])))
TOKEN_ECO_BENCH = $(addprefix $(TOKEN_BENCH_ROOT)/,$(call token_design,' '.join(design['bench']['files'])))
TOKEN_OLD_RTL = $(subst /build/vtu_token_eco/,/build/vtu_token_old/,$(TOKEN_ECO_RTL))
TOKEN_OLD_BENCH = $(subst /build/vtu_token_eco/,/build/vtu_token_old/,$(TOKEN_ECO_BENCH))
TOKEN_PERIOD_NS = $(call token_design,design['clocks'][0]['period_ns'])
TOKEN_CELLS := -v $(ASAP7)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOKEN_BUILD := $(TOKEN_BENCH_ROOT)/build/vtu_token_eco

# $(call token_bench,RTL,BENCH,LOG,PLUSARGS) is one shell command that runs the bench as check-tag-page-size does
token_bench = $(call simulate,$(3),$(1) $(CHECK_MACRO_MODELS) $(TOKEN_CELLS) $(TOKEN_BENCH_ROOT)/tb/vtu_tag_check.sv \
  $(2) --top vtu_tb $(BENCH_SIM_OPTIONS) $(4) +period_ns=$(TOKEN_PERIOD_NS) --seed 1)

# Runs of the reset token
# The design lists them after the released runs that they extend, since the bench may have twelve runs at most.
TOKEN_RUNS := two_resets three_resets answer_255 apb_reset_wait invalidate_between late_old_answer wrong_token \
  first_access reset_before_answer

# Outcomes on release 1.0's RTL
# Its notices carry no token, so its runs turn the bench's token check off, and each run must then fail where an
# old answer or one with a wrong token ends the wait. Runs that have one core reset before each answer pass there.
# One run with the token check on shows that check fail.
TOKEN_OLD_PASSES := late_old_answer first_access
TOKEN_EARLY_END := req_ready high before the reset notice was answered (after the
TOKEN_OLD_FAIL_two_resets := $(TOKEN_EARLY_END) stale answer to notice
TOKEN_OLD_FAIL_three_resets := $(TOKEN_EARLY_END) stale answer to notice
TOKEN_OLD_FAIL_answer_255 := $(TOKEN_EARLY_END) stale answer to notice
TOKEN_OLD_FAIL_apb_reset_wait := $(TOKEN_EARLY_END) stale answer to notice
TOKEN_OLD_FAIL_invalidate_between := $(TOKEN_EARLY_END) stale answer to notice
TOKEN_OLD_FAIL_wrong_token := $(TOKEN_EARLY_END) answer with token
TOKEN_OLD_FAIL_reset_before_answer := $(TOKEN_EARLY_END) stale answer to notice
TOKEN_CHECK_RUN := two_resets
TOKEN_CHECK_FAIL := reset notice carries token 0, expected 1

.PHONY: token-bench token-bench-old check-reset-token check-reset-token-case

# Each run alone on the patched RTL
token-bench: derivative-rtl
	@status=0; passed=0; \
	$(foreach run,$(TOKEN_RUNS),echo "token-bench: run $(run)"; \
	  if ( $(call token_bench,$(TOKEN_ECO_RTL),$(TOKEN_ECO_BENCH),$(TOKEN_BUILD)/bench_eco/$(run).log,+test=$(run)) ) \
	    >/dev/null 2>&1 && grep -q '^BENCH PASS' $(TOKEN_BUILD)/bench_eco/$(run).log; then \
	    passed=$$((passed + 1)); echo "token-bench: $(run) passes"; \
	  else status=1; grep -m 1 -A 1 '^BENCH FAIL' $(TOKEN_BUILD)/bench_eco/$(run).log \
	    || tail -5 $(TOKEN_BUILD)/bench_eco/$(run).log; echo "FAIL token-bench: $(run)"; fi;) \
	echo "token-bench: $$passed passed, $$(( $(words $(TOKEN_RUNS)) - passed )) failed"; exit $$status

# Each run on release 1.0's RTL, which must fail with its message or pass where one reset precedes each answer
# $(call token_old_failure,NAME,RUN,PLUSARGS,MESSAGE) is one shell command that counts in the shell's status.
token_old_failure = echo "token-bench-old: $(1)"; \
  if ( $(call token_bench,$(TOKEN_OLD_RTL),$(TOKEN_OLD_BENCH),$(TOKEN_BUILD)/bench_old/$(1).log,+test=$(2) $(3)) ) \
    >/dev/null 2>&1; then status=1; echo "FAIL token-bench-old: $(1) passes on release 1.0's RTL"; \
  elif grep -qF 'BENCH FAIL $(4)' $(TOKEN_BUILD)/bench_old/$(1).log; then failed=$$((failed + 1)); \
    echo "token-bench-old: $(1) fails as it must: $$(grep -m 1 '^BENCH FAIL' $(TOKEN_BUILD)/bench_old/$(1).log)"; \
  else status=1; grep -m 1 '^BENCH FAIL' $(TOKEN_BUILD)/bench_old/$(1).log || tail -5 $(TOKEN_BUILD)/bench_old/$(1).log; \
    echo "FAIL token-bench-old: $(1) did not fail with \"$(4)\""; fi;

token_old_pass = echo "token-bench-old: $(1)"; \
  if ( $(call token_bench,$(TOKEN_OLD_RTL),$(TOKEN_OLD_BENCH),$(TOKEN_BUILD)/bench_old/$(1).log,+test=$(1) \
    +no_token_check) ) >/dev/null 2>&1 && grep -q '^BENCH PASS' $(TOKEN_BUILD)/bench_old/$(1).log; then \
    passed=$$((passed + 1)); echo "token-bench-old: $(1) passes on release 1.0's RTL, as expected"; \
  else status=1; grep -m 1 '^BENCH FAIL' $(TOKEN_BUILD)/bench_old/$(1).log || tail -5 $(TOKEN_BUILD)/bench_old/$(1).log; \
    echo "FAIL token-bench-old: $(1) was expected to pass on release 1.0's RTL"; fi;

token-bench-old: derivative-rtl
	@status=0; failed=0; passed=0; \
	$(foreach run,$(filter-out $(TOKEN_OLD_PASSES),$(TOKEN_RUNS)),\
	  $(call token_old_failure,$(run),$(run),+no_token_check,$(TOKEN_OLD_FAIL_$(run)))) \
	$(foreach run,$(TOKEN_OLD_PASSES),$(call token_old_pass,$(run))) \
	$(call token_old_failure,$(TOKEN_CHECK_RUN)_token_check,$(TOKEN_CHECK_RUN),,$(TOKEN_CHECK_FAIL)) \
	echo "token-bench-old: $$failed runs fail as they must, $$passed pass as expected ($(TOKEN_OLD_PASSES))"; \
	exit $$status

# Reset token after both resets, a core reset alone and an APB reset alone, in four states
token_reset_check = $(call simulate,$(2),$(1) $(CHECK_MACRO_MODELS) $(TOKEN_CELLS) \
  $(TOKEN_BENCH_ROOT)/checks/reset_token_tb.sv --top reset_token_tb -GMISS_ENTRIES=$(CHECK_MISS_ENTRIES) --seed 1)

check-reset-token: derivative-rtl
	@$(call token_reset_check,$(TOKEN_ECO_RTL),$(TOKEN_BUILD)/bench_checks/reset_token/sim.log)

# Bad inputs: release 1.0's RTL, whose token stays 0, and a copy of the patched RTL whose token is never cleared
TOKEN_UNCLEARED := $(TOKEN_BUILD)/bench_checks/uncleared
check-reset-token-case: CHECKS_BUILD := $(TOKEN_BUILD)/bench_checks
check-reset-token-case: derivative-rtl
	$(call expect_failure,check-reset-token-case-release,$(call token_reset_check,$(TOKEN_OLD_RTL),\
	  $(TOKEN_BUILD)/bench_checks/reset_token_case/release.log))
	@rm -rf $(TOKEN_UNCLEARED) && mkdir -p $(TOKEN_UNCLEARED) && cp $(TOKEN_ECO_RTL) $(TOKEN_UNCLEARED)/
	@sed -i "s/reset_token <= '0;/reset_token <= reset_token;/" $(TOKEN_UNCLEARED)/vtu_miss_table.sv
	@if cmp -s $(TOKEN_BUILD)/rtl/vtu_miss_table.sv $(TOKEN_UNCLEARED)/vtu_miss_table.sv; then \
	  echo "FAIL check-reset-token-case: the token's clear was not found in the patched RTL"; exit 1; fi
	$(call expect_failure,check-reset-token-case-uncleared,$(call token_reset_check,\
	  $(addprefix $(TOKEN_UNCLEARED)/,$(notdir $(TOKEN_ECO_RTL))),$(TOKEN_BUILD)/bench_checks/reset_token_case/uncleared.log))

# The level's four-state reset check reads the patched RTL
ifeq ($(LEVEL),vtu_token_eco)
check-reset-state: derivative-rtl
endif
