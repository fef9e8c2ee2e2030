# Own checks beside the sign-off command, on the final databases of both
# levels. Included from the project's Makefile; every product is under build/checks.

CHECKS = build/checks
CHECK_THREADS = 2
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON = $(CHECK_OPENROAD) -python
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Inputs, the flows' final files unless named on make's command line. A SPEF
# name may hold {corner} for SS, TT and FF. The top's SPEF is extracted here
# from its final database unless another is given.
CHECK_PIPE_DB ?= build/srh_pipe/6_final.odb
CHECK_PIPE_NETLIST ?= build/srh_pipe/6_final.v
CHECK_PIPE_SPEF ?= build/srh_pipe/views/srh_pipe_{corner}.spef
CHECK_TOP_DB ?= build/srh_slice/6_final.odb
CHECK_TOP_NETLIST ?= build/srh_slice/6_final.v
CHECK_TOP_SPEF ?= $(CHECKS)/top_spef/srh_slice.spef
# Extraction rules of the top's SPEF, the kit's unless named
CHECK_RULES ?=
CHECK_FLAT = --top-netlist $(CHECK_TOP_NETLIST) --pipe-netlist $(CHECK_PIPE_NETLIST) \
	--pipe-spef '$(CHECK_PIPE_SPEF)' --top-spef '$(CHECK_TOP_SPEF)'

CHECK_STEPS = slvt_share floorplan_pipe floorplan_top bus_m4 clock_slew flat_timing clock_tree \
	scan_flush_pipe scan_flush_slice reset_x_gate
CHECK_TESTS = slvt_share scan_flush_good scan_flush_broken scan_flush_falling reset_x_rtl \
	floorplan_pipe floorplan_top bus_m4 clock_slew flat_timing clock_tree

.PHONY: checks checks-selftest checks-top-spef
.PHONY: $(addprefix checks-step-,$(CHECK_STEPS)) $(addprefix checks-test-,$(CHECK_TESTS))

# One step: its log in build/checks/logs, the script's last verdict line as
# the summary, and a status file that the summary reads. The recipe itself
# never stops make, so every step runs.
define check_step
	@mkdir -p $(CHECKS)/logs
	@start=$$(date +%s); \
	if $(2) > $(CHECKS)/logs/$(1).log 2>&1; then status=PASS; else status=FAIL; fi; \
	verdict=$$(grep -E '^[a-z0-9_]+: (PASS|FAIL|N/A)' $(CHECKS)/logs/$(1).log | tail -1); \
	case "$$status $$verdict" in "PASS "*": N/A"*) status=N/A;; "PASS ") status=FAIL;; esac; \
	echo "$$status $(1) ($$(( $$(date +%s) - start )) s): $${verdict:-no verdict line, see $(CHECKS)/logs/$(1).log}" \
		| tee $(CHECKS)/logs/$(1).status
endef

# One fail-once test: the script must fail, and say why in the expected words
define check_fails
	@mkdir -p $(CHECKS)/selftest/logs
	@log=$(CHECKS)/selftest/logs/$(1).log; \
	if $(2) > $$log 2>&1; then \
		echo "FAIL $(1): the check passed on its bad input" | tee $$log.status; \
	elif grep -q -- '$(3)' $$log; then \
		echo "PASS $(1): failed as it must, $$(grep -m1 -- '$(3)' $$log)" | tee $$log.status; \
	else \
		echo "FAIL $(1): failed, but not with '$(3)' (see $$log)" | tee $$log.status; \
	fi
endef

# Summary of a set of status files, one line a name; a name without one did
# not run (a missing input stops its recipe), which fails like a miss
define check_summary
	@failed=0; echo; \
	for name in $(2); do \
		file=$$(ls $(1)/$$name.status $(1)/$$name.log.status 2>/dev/null | head -1); \
		if [ -z "$$file" ]; then echo "FAIL $$name: did not run"; failed=$$((failed + 1)); \
		else cat $$file; grep -q '^FAIL' $$file && failed=$$((failed + 1)); fi; \
	done; \
	echo "$(words $(2)) checks, $$failed failed or not run"; \
	[ $$failed -eq 0 ]
endef

checks:
	@rm -f $(CHECKS)/logs/*.status
	-@$(CHECK_MAKE) -k $(addprefix checks-step-,$(CHECK_STEPS))
	$(call check_summary,$(CHECKS)/logs,$(CHECK_STEPS))

checks-selftest:
	@rm -f $(CHECKS)/selftest/logs/*.status
	-@$(CHECK_MAKE) -k $(addprefix checks-test-,$(CHECK_TESTS))
	$(call check_summary,$(CHECKS)/selftest/logs,$(CHECK_TESTS))

# The top's parasitics from its final database
checks-top-spef: $(CHECKS)/top_spef/srh_slice.spef

$(CHECKS)/top_spef/srh_slice.spef: $(CHECK_TOP_DB) scripts/extract_spef.tcl
	@mkdir -p $(@D)
	echo 'set database $(CHECK_TOP_DB); set spef $@.tmp; $(if $(CHECK_RULES),set rules $(CHECK_RULES); )source scripts/extract_spef.tcl' \
		> $(@D)/run.tcl
	$(CHECK_OPENROAD) -log $(@D)/extract.log $(@D)/run.tcl
	mv $@.tmp $@

# Steps on the final databases
checks-step-slvt_share:
	$(call check_step,slvt_share,python3 scripts/slvt_share.py $(CHECK_PIPE_DB) $(CHECK_TOP_DB) \
		--out $(CHECKS)/slvt_share/final)

checks-step-floorplan_pipe:
	$(call check_step,floorplan_pipe,$(CHECK_PYTHON) scripts/check_final_floorplan.py $(CHECK_PIPE_DB))

checks-step-floorplan_top:
	$(call check_step,floorplan_top,$(CHECK_PYTHON) scripts/check_final_floorplan.py $(CHECK_TOP_DB))

checks-step-bus_m4:
	$(call check_step,bus_m4,python3 scripts/bus_m4.py --top-db $(CHECK_TOP_DB) --pipe-db $(CHECK_PIPE_DB) \
		--top-netlist $(CHECK_TOP_NETLIST) --pipe-netlist $(CHECK_PIPE_NETLIST) --out $(CHECKS)/bus_m4/final)

checks-step-clock_slew: $(if $(findstring $(CHECKS)/top_spef,$(CHECK_TOP_SPEF)),checks-top-spef)
	$(call check_step,clock_slew,python3 scripts/clock_slew.py $(CHECK_FLAT) --out $(CHECKS)/clock_slew/final)

checks-step-flat_timing: $(if $(findstring $(CHECKS)/top_spef,$(CHECK_TOP_SPEF)),checks-top-spef)
	$(call check_step,flat_timing,python3 scripts/flat_timing.py $(CHECK_FLAT) --out $(CHECKS)/flat_timing/final)

checks-step-clock_tree: $(if $(findstring $(CHECKS)/top_spef,$(CHECK_TOP_SPEF)),checks-top-spef)
	$(call check_step,clock_tree,python3 scripts/clock_tree.py $(CHECK_FLAT) --out $(CHECKS)/clock_tree/final)

checks-step-scan_flush_pipe:
	$(call check_step,scan_flush_pipe,python3 scripts/scan_flush.py --netlist $(CHECK_PIPE_NETLIST) \
		--out $(CHECKS)/scan_flush/final_pipe)

checks-step-scan_flush_slice:
	$(call check_step,scan_flush_slice,python3 scripts/scan_flush.py \
		--netlist $(CHECK_TOP_NETLIST) $(CHECK_PIPE_NETLIST) --out $(CHECKS)/scan_flush/final_slice)

checks-step-reset_x_gate:
	$(call check_step,reset_x_gate,python3 scripts/reset_x_check.py --stitched \
		--netlist $(CHECK_TOP_NETLIST) $(CHECK_PIPE_NETLIST) --out $(CHECKS)/reset_x/final)

# Fail-once tests. The flat ones run one corner and one mode on the same
# inputs as the steps, with a fault made in memory, and the expected words
# name the path or pin of the fault.
CHECK_SELFTEST = $(CHECKS)/selftest
CHECK_FLAT_FAULT = FAIL func SS setup through u_pipe2 input pins: .*u_arbiter.lst_valid\[2\]
CHECK_CLOCK_FAULT = core_clk: skew [0-9.]* ps ([^ ]* to u_pipe3/

checks-test-slvt_share:
	$(call check_fails,slvt_share,python3 scripts/slvt_share.py tests/checks/slvt_heavy.v \
		--out $(CHECK_SELFTEST)/slvt_share,SLVT 75.00% of cells)

checks-test-scan_flush_good:
	@mkdir -p $(CHECK_SELFTEST)/logs
	@if python3 scripts/scan_flush.py --netlist tests/checks/scan_tiny.v --out $(CHECK_SELFTEST)/scan_tiny \
		> $(CHECK_SELFTEST)/logs/scan_flush_good.log 2>&1; \
	then echo "PASS scan_flush_good: the good tiny netlist flushes" | tee $(CHECK_SELFTEST)/logs/scan_flush_good.log.status; \
	else echo "FAIL scan_flush_good: the good tiny netlist does not flush" | tee $(CHECK_SELFTEST)/logs/scan_flush_good.log.status; fi

checks-test-scan_flush_broken:
	$(call check_fails,scan_flush_broken,python3 scripts/scan_flush.py --netlist tests/checks/scan_tiny_broken.v \
		--out $(CHECK_SELFTEST)/scan_tiny_broken,chain 1: broken after b_f0)

checks-test-scan_flush_falling:
	$(call check_fails,scan_flush_falling,python3 scripts/scan_flush.py --netlist tests/checks/scan_tiny_falling.v \
		--out $(CHECK_SELFTEST)/scan_tiny_falling,follows scan_in after 2 cycles)

CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_RESET_VERDICT = reset_x: FAIL (RTL
CHECK_BAD_RTL = $(subst rtl/srh_pipe_ctrl.sv,$(CHECK_SELFTEST)/reset_x_rtl/srh_pipe_ctrl.sv,$(CHECK_RTL))

checks-test-reset_x_rtl:
	@mkdir -p $(CHECK_SELFTEST)/reset_x_rtl
	patch -s -p1 -o - rtl/srh_pipe_ctrl.sv < tests/checks/reset_x_valid_unreset.patch \
		> $(CHECK_SELFTEST)/reset_x_rtl/srh_pipe_ctrl.sv
	$(call check_fails,reset_x_rtl,python3 scripts/reset_x_check.py --out $(CHECK_SELFTEST)/reset_x_rtl/run \
		--rtl $(CHECK_BAD_RTL),$(CHECK_RESET_VERDICT))

checks-test-floorplan_pipe:
	$(call check_fails,floorplan_pipe,$(CHECK_PYTHON) scripts/check_final_floorplan.py $(CHECK_PIPE_DB) --fault,FAIL die area)

checks-test-floorplan_top:
	$(call check_fails,floorplan_top,$(CHECK_PYTHON) scripts/check_final_floorplan.py $(CHECK_TOP_DB) --fault,FAIL channel u_pipe2 to u_pipe3)

checks-test-bus_m4:
	$(call check_fails,bus_m4,python3 scripts/bus_m4.py --top-db $(CHECK_TOP_DB) --pipe-db $(CHECK_PIPE_DB) \
		--top-netlist $(CHECK_TOP_NETLIST) --pipe-netlist $(CHECK_PIPE_NETLIST) --fault \
		--out $(CHECK_SELFTEST)/bus_m4,FAIL u_pipe1 lst_ setup: .* from u_arbiter.lst_valid\[1\])

checks-test-clock_slew: $(if $(findstring $(CHECKS)/top_spef,$(CHECK_TOP_SPEF)),checks-top-spef)
	$(call check_fails,clock_slew,python3 scripts/clock_slew.py $(CHECK_FLAT) --corners SS \
		--sdc func=tests/checks/clock_slew_limit.sdc --out $(CHECK_SELFTEST)/clock_slew,over 20 ps)

checks-test-flat_timing: $(if $(findstring $(CHECKS)/top_spef,$(CHECK_TOP_SPEF)),checks-top-spef)
	$(call check_fails,flat_timing,python3 scripts/flat_timing.py $(CHECK_FLAT) --corners SS \
		--sdc constraints/srh_slice_func.sdc --fault --out $(CHECK_SELFTEST)/flat_timing,$(CHECK_FLAT_FAULT))

checks-test-clock_tree: $(if $(findstring $(CHECKS)/top_spef,$(CHECK_TOP_SPEF)),checks-top-spef)
	$(call check_fails,clock_tree,python3 scripts/clock_tree.py $(CHECK_FLAT) --corners SS --fault \
		--out $(CHECK_SELFTEST)/clock_tree,$(CHECK_CLOCK_FAULT))

# Equivalence of the pipe's two surviving mutants under the interface's
# rules, and two variants that must fail (tests/formal/README.rst), about
# 20 minutes
FORMAL = build/formal
.PHONY: checks-formal
checks-formal:
	@mkdir -p $(FORMAL)
	sby -f -j 3 --prefix $(FORMAL)/encap_mutants tests/formal/encap_mutants.sby list_load entries reach
	-sby -f -j 2 --prefix $(FORMAL)/encap_mutants tests/formal/encap_mutants.sby visible early
	@for task in visible early; do \
		grep -q '^FAIL' $(FORMAL)/encap_mutants_$$task/status || { echo "checks-formal: FAIL, $$task did not fail"; exit 1; }; \
	done
	@echo "checks-formal: PASS, both mutants proven equivalent and both variants caught"
