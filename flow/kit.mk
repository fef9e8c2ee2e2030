# Updated ASAP7 kit: the platform copy, its fail-once tests, the banned-cell
# census of the final netlists and the margins under the new wires. Included
# from the project's Makefile; every product is under build/kit.

KIT = build/kit
KIT_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_STAMP = python3 flow/common/stamp.py
KIT_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
KIT_NETLISTS ?= build/srh_pipe/6_final.v build/srh_slice/6_final.v
KIT_SELFTEST = $(KIT)/selftest
KIT_TESTS = banned_tiny unreadable_netlist clean_tiny rc_missing rules_missing cell_missing \
	margins_same_rules

.PHONY: kit kit-selftest kit-banned kit-margins $(addprefix kit-test-,$(KIT_TESTS))

# Platform copy, rebuilt only when the script or the installed files change
kit:
	@mkdir -p $(KIT)
	$(KIT_STAMP) $(KIT)/kit.stamp --output $(KIT)/asap7/MANIFEST.txt --output $(KIT)/dont_use.mk \
		--output $(KIT)/banned_cells.txt \
		--input scripts/kit_update.py --input $(KIT_PLATFORM)/lib/NLDM --input $(KIT_PLATFORM)/setRC.tcl \
		--input $(KIT_PLATFORM)/rcx_patterns.rules --input $(KIT_PLATFORM)/config.mk \
		--value '$(KIT_PLATFORM)' \
		-- python3 scripts/kit_update.py $(KIT)/asap7 --platform $(KIT_PLATFORM)

# Banned cells in the final netlists
kit-banned: kit
	@mkdir -p $(KIT)/banned
	@python3 scripts/check_banned.py --list $(KIT)/banned_cells.txt $(KIT_NETLISTS) \
		> $(KIT)/banned/check_banned.log 2>&1; status=$$?; cat $(KIT)/banned/check_banned.log; exit $$status

# Flat timing of the slice in both kits, about 10 minutes. KIT_MARGIN_ARGS can
# name other databases and netlists (--pipe-db, --top-db and so on).
KIT_MARGIN_ARGS ?=
kit-margins: kit
	python3 scripts/kit_margins.py --kit $(KIT)/asap7 --out $(KIT)/margins $(KIT_MARGIN_ARGS)

# One fail-once test: the script must fail, and say why in the expected words
define kit_fails
	@mkdir -p $(KIT_SELFTEST)/logs
	@log=$(KIT_SELFTEST)/logs/$(1).log; \
	if $(2) > $$log 2>&1; then \
		echo "FAIL $(1): the check passed on its bad input" | tee $$log.status; \
	elif grep -q -- '$(3)' $$log; then \
		echo "PASS $(1): failed as it must, $$(grep -m1 -- '$(3)' $$log)" | tee $$log.status; \
	else \
		echo "FAIL $(1): failed, but not with '$(3)' (see $$log)" | tee $$log.status; \
	fi
endef

kit-selftest:
	@rm -f $(KIT_SELFTEST)/logs/*.status
	-@$(KIT_MAKE) -k $(addprefix kit-test-,$(KIT_TESTS))
	@failed=0; echo; \
	for name in $(KIT_TESTS); do \
		file=$(KIT_SELFTEST)/logs/$$name.log.status; \
		if [ ! -f $$file ]; then echo "FAIL $$name: did not run"; failed=$$((failed + 1)); \
		else cat $$file; grep -q '^FAIL' $$file && failed=$$((failed + 1)); fi; \
	done; \
	echo "$(words $(KIT_TESTS)) tests, $$failed failed or not run"; \
	[ $$failed -eq 0 ]

# A tiny netlist with one SLVT flop, its clean twin and an empty file
$(KIT_SELFTEST)/banned_tiny.v $(KIT_SELFTEST)/clean_tiny.v: flow/kit.mk
	@mkdir -p $(@D)
	printf '%s\n' "// Fail-once input of scripts/check_banned.py, written by flow/kit.mk" \
		"module tiny (clk, d, q);" "  input clk, d;" "  output q;" "  wire n1, n2;" \
		"  INVx2_ASAP7_75t_R u_in (.A(d), .Y(n1));" \
		"  DFFHQNx1_ASAP7_75t_$(if $(findstring banned,$@),SL,L) \\u_stage.q_reg  (.CLK(clk), .D(n1), .QN(n2));" \
		"  INVx1_ASAP7_75t_L u_out (.A(n2), .Y(q));" "endmodule" > $@

$(KIT_SELFTEST)/empty.v:
	@mkdir -p $(@D)
	: > $@

KIT_BANNED_VERDICT = check_banned: FAIL, 1 banned instance (DFFHQNx1_ASAP7_75t_SL)
KIT_UNREADABLE_VERDICT = check_banned: FAIL, cannot read 1 of 2 inputs

kit-test-banned_tiny: $(KIT_SELFTEST)/banned_tiny.v
	$(call kit_fails,banned_tiny,python3 scripts/check_banned.py $<,$(KIT_BANNED_VERDICT))

kit-test-unreadable_netlist: $(KIT_SELFTEST)/empty.v $(KIT_SELFTEST)/clean_tiny.v
	$(call kit_fails,unreadable_netlist,python3 scripts/check_banned.py $(KIT_SELFTEST)/clean_tiny.v $<,$(KIT_UNREADABLE_VERDICT))

kit-test-clean_tiny: $(KIT_SELFTEST)/clean_tiny.v
	@mkdir -p $(KIT_SELFTEST)/logs
	@if python3 scripts/check_banned.py $< > $(KIT_SELFTEST)/logs/clean_tiny.log 2>&1; \
	then echo "PASS clean_tiny: the clean twin passes" | tee $(KIT_SELFTEST)/logs/clean_tiny.log.status; \
	else echo "FAIL clean_tiny: the clean twin fails" | tee $(KIT_SELFTEST)/logs/clean_tiny.log.status; fi

# Platforms with nothing to change: no M1 to M5 layer RC, no Metal 3 rules,
# and an INVBUF library whose INVxp67 is renamed. Each links the rest to the kit.
kit-test-rc_missing:
	@rm -rf $(KIT_SELFTEST)/rc_missing && mkdir -p $(KIT_SELFTEST)/rc_missing/platform
	ln -s $(KIT_PLATFORM)/* $(KIT_SELFTEST)/rc_missing/platform/
	rm $(KIT_SELFTEST)/rc_missing/platform/setRC.tcl
	grep -v -E 'set_layer_rc -layer M[1-5] ' $(KIT_PLATFORM)/setRC.tcl > $(KIT_SELFTEST)/rc_missing/platform/setRC.tcl
	$(call kit_fails,rc_missing,python3 scripts/kit_update.py $(KIT_SELFTEST)/rc_missing/kit \
		--platform $(KIT_SELFTEST)/rc_missing/platform,no set_layer_rc capacitance for M1)

kit-test-rules_missing:
	@rm -rf $(KIT_SELFTEST)/rules_missing && mkdir -p $(KIT_SELFTEST)/rules_missing/platform
	ln -s $(KIT_PLATFORM)/* $(KIT_SELFTEST)/rules_missing/platform/
	rm $(KIT_SELFTEST)/rules_missing/platform/rcx_patterns.rules
	sed 's/^Metal 3 /Metal 30 /' $(KIT_PLATFORM)/rcx_patterns.rules > $(KIT_SELFTEST)/rules_missing/platform/rcx_patterns.rules
	$(call kit_fails,rules_missing,python3 scripts/kit_update.py $(KIT_SELFTEST)/rules_missing/kit \
		--platform $(KIT_SELFTEST)/rules_missing/platform,no capacitance rows scaled for Metal 3)

KIT_RENAMED = asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
kit-test-cell_missing:
	@rm -rf $(KIT_SELFTEST)/cell_missing && mkdir -p $(KIT_SELFTEST)/cell_missing/platform/lib/NLDM
	cd $(KIT_SELFTEST)/cell_missing/platform && for entry in $(KIT_PLATFORM)/*; do \
		[ "$$(basename $$entry)" = lib ] || ln -s $$entry .; done
	ln -s $(KIT_PLATFORM)/lib/NLDM/* $(KIT_SELFTEST)/cell_missing/platform/lib/NLDM/
	rm $(KIT_SELFTEST)/cell_missing/platform/lib/NLDM/$(KIT_RENAMED)
	zcat $(KIT_PLATFORM)/lib/NLDM/$(KIT_RENAMED) | sed 's/INVxp67_ASAP7_75t_R/INVxq67_ASAP7_75t_R/' \
		| gzip > $(KIT_SELFTEST)/cell_missing/platform/lib/NLDM/$(KIT_RENAMED)
	$(call kit_fails,cell_missing,python3 scripts/kit_update.py $(KIT_SELFTEST)/cell_missing/kit \
		--platform $(KIT_SELFTEST)/cell_missing/platform,RVT SS: INVxp67 not found)

# The installed rules given as the updated ones: no rise in wire capacitance
KIT_SAME_RULES_VERDICT = kit_margins: FAIL, the updated rules change srh_pipe.s wire capacitance by 0.00%

kit-test-margins_same_rules: kit
	$(call kit_fails,margins_same_rules,python3 scripts/kit_margins.py --kit $(KIT)/asap7 \
		--updated-rules $(KIT_PLATFORM)/rcx_patterns.rules --inputs $(KIT_SELFTEST)/margins/inputs \
		--out $(KIT_SELFTEST)/margins $(KIT_MARGIN_ARGS),$(KIT_SAME_RULES_VERDICT))
