# Kit-update ECO of both levels on their routed databases, included from the
# project's Makefile (STAMP, FLOW_HOME and ASAP7_DONT_USE come from there)

ECO_THREADS = 4
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO_KIT = build/kit/asap7
ECO_KIT_FILES = $(ECO_KIT)/MANIFEST.txt build/kit/banned_cells.txt

# Start databases, builds and sign-off folders, which make's command line may
# name otherwise
ECO_PIPE_START ?= build/srh_pipe
ECO_PIPE ?= build/srh_pipe_eco
ECO_TOP_START ?= build/srh_slice
ECO_TOP ?= build/srh_slice_eco
ECO_PIPE_SIGNOFF ?= build/signoff/srh_pipe_eco
ECO_TOP_SIGNOFF ?= build/signoff/srh_slice_eco
ECO_SCRIPTS = flow/eco/kit.tcl flow/eco/eco.tcl flow/eco/extract.tcl flow/eco/repair.tcl flow/eco/route.tcl
ECO_ENV = ECO_KIT=$(ECO_KIT) ECO_BANNED=build/kit/banned_cells.txt ECO_THREADS=$(ECO_THREADS)
ECO_PIPE_ENV = $(ECO_ENV) ECO_LEVEL=pipe ECO_START=$(ECO_PIPE_START) ECO_OUT=$(ECO_PIPE)
ECO_TOP_ENV = $(ECO_ENV) ECO_LEVEL=top ECO_START=$(ECO_TOP_START) ECO_OUT=$(ECO_TOP) \
	ECO_PIPE_VIEWS=$(ECO_PIPE)/views

.PHONY: eco-pipe eco-pipe-gds eco-pipe-views eco-pipe-checks eco-pipe-signoff
.PHONY: eco-top eco-top-gds eco-top-checks eco-top-signoff eco-signoff eco-selftest
.PHONY: eco-pipe-steps eco-pipe-gds-steps eco-pipe-views-steps eco-top-steps eco-top-gds-steps

# Detailed route, tried again while the router stops on a new pin without an
# access point (DRT-1231): the pin goes on a list, and route.tcl clears the
# nets of its cell and of the cells beside it. After ECO_ROUTE_RETRIES such
# attempts, the last one routes every signal net afresh along the guides.
# $(1) is the level's environment, $(2) its build folder.
ECO_ROUTE_RETRIES = 2
define eco_route
	rm -f $(2)/reports/eco_route_access_pins.txt
	for attempt in $$(seq 0 $(ECO_ROUTE_RETRIES)); do \
		all=$$([ $$attempt -eq $(ECO_ROUTE_RETRIES) ] && echo 1 || echo 0); \
		log=$(2)/logs/eco_route_$$attempt.log; \
		ECO_ROUTE_ALL=$$all $(1) $(ECO_OPENROAD) -log $$log flow/eco/route.tcl && exit 0; \
		pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
		[ -n "$$pins" ] || exit 1; \
		echo "$$pins" >> $(2)/reports/eco_route_access_pins.txt; \
	done; \
	echo "detailed route: a pin without access point after routing every net afresh"; exit 1
endef

# srh_pipe
ECO_PIPE_SDC = constraints/srh_pipe_func.sdc constraints/srh_pipe_shift.sdc constraints/srh_pipe_flow.sdc
ECO_PIPE_FLOW = flow/common/asap7_init.tcl flow/common/asap7.mk flow/srh_pipe/settings.tcl \
	flow/srh_pipe/report.tcl flow/eco/pipe_session.tcl

eco-pipe: kit $(if $(filter build/srh_pipe,$(ECO_PIPE_START)),pipe-final)
	@mkdir -p $(ECO_PIPE)/logs $(ECO_PIPE)/reports
	$(STAMP) $(ECO_PIPE)/6_final.stamp --output $(ECO_PIPE)/6_final.odb --output $(ECO_PIPE)/6_final.def \
		--output $(ECO_PIPE)/6_final.v \
		--input $(ECO_PIPE_START)/6_final.odb $(addprefix --input ,$(ECO_KIT_FILES) $(ECO_PIPE_SDC)) \
		$(addprefix --input ,$(ECO_PIPE_FLOW) $(ECO_SCRIPTS)) \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(ECO_MAKE) eco-pipe-steps

eco-pipe-steps:
	ECO_DB=$(ECO_PIPE_START)/6_final.odb ECO_SPEF=$(ECO_PIPE)/eco_start.spef $(ECO_PIPE_ENV) \
		$(ECO_OPENROAD) -log $(ECO_PIPE)/logs/eco_extract.log flow/eco/extract.tcl
	$(ECO_PIPE_ENV) $(ECO_OPENROAD) -log $(ECO_PIPE)/logs/eco_repair.log flow/eco/repair.tcl
	$(call eco_route,$(ECO_PIPE_ENV),$(ECO_PIPE))

eco-pipe-gds: eco-pipe
	$(STAMP) $(ECO_PIPE)/6_final_gds.stamp --output $(ECO_PIPE)/6_final.gds \
		--input $(ECO_PIPE)/6_final.def --input flow/srh_pipe/gds.py \
		--value '$(FLOW_HOME)' -- $(ECO_MAKE) eco-pipe-gds-steps

eco-pipe-gds-steps:
	$$PYTHON_EXE flow/srh_pipe/gds.py $(ECO_PIPE)/6_final.def $(ECO_PIPE)/6_final.gds \
		> $(ECO_PIPE)/logs/6_final_gds.log 2>&1 || { tail $(ECO_PIPE)/logs/6_final_gds.log; exit 1; }
	tail -2 $(ECO_PIPE)/logs/6_final_gds.log

ECO_PIPE_VIEWS = $(ECO_PIPE)/views/srh_pipe.lef $(ECO_PIPE)/views/srh_pipe.v \
	$(addprefix $(ECO_PIPE)/views/srh_pipe_,SS.lib TT.lib FF.lib SS.spef TT.spef FF.spef func.sdc shift.sdc)

eco-pipe-views: eco-pipe
	$(STAMP) $(ECO_PIPE)/views.stamp $(addprefix --output ,$(ECO_PIPE_VIEWS)) \
		--input $(ECO_PIPE)/6_final.odb --input $(ECO_PIPE)/6_final.v $(addprefix --input ,$(ECO_KIT_FILES)) \
		$(addprefix --input ,$(ECO_PIPE_SDC) constraints/srh_pipe_views.sdc $(ECO_PIPE_FLOW)) \
		--input flow/eco/kit.tcl --input flow/eco/pipe_views.tcl \
		--value '$(FLOW_HOME)' -- $(ECO_MAKE) eco-pipe-views-steps

eco-pipe-views-steps:
	@mkdir -p $(ECO_PIPE)/logs $(ECO_PIPE)/views
	for view in lef extract; do \
		ECO_VIEW=$$view $(ECO_PIPE_ENV) $(ECO_OPENROAD) -log $(ECO_PIPE)/logs/views_$$view.log \
			flow/eco/pipe_views.tcl || exit 1; \
	done
	for corner in SS TT FF; do \
		cp $(ECO_PIPE)/views/srh_pipe.spef $(ECO_PIPE)/views/srh_pipe_$$corner.spef; \
		for step in report model; do \
			ECO_VIEW=$$corner ECO_STEP=$$step $(ECO_PIPE_ENV) \
				$(ECO_OPENROAD) -log $(ECO_PIPE)/logs/views_$${corner}_$$step.log flow/eco/pipe_views.tcl || exit 1; \
		done; \
	done
	cp $(ECO_PIPE)/6_final.v $(ECO_PIPE)/views/srh_pipe.v
	cp constraints/srh_pipe_func.sdc $(ECO_PIPE)/views/srh_pipe_func.sdc
	cp constraints/srh_pipe_shift.sdc $(ECO_PIPE)/views/srh_pipe_shift.sdc

# Own checks of the pipe's ECO: no barred cell, few changes, macros held
eco-pipe-checks: eco-pipe
	python3 scripts/check_banned.py --list build/kit/banned_cells.txt $(ECO_PIPE)/6_final.v
	python3 scripts/eco_changes.py $(ECO_PIPE_START)/6_final.odb $(ECO_PIPE)/6_final.odb \
		--list $(ECO_PIPE)/reports/eco_changed_cells.txt
	python3 scripts/eco_macros.py $(ECO_PIPE_START)/6_final.odb $(ECO_PIPE)/6_final.odb

eco-pipe-signoff: eco-pipe-gds eco-pipe-views eco-pipe-checks
	signoff run signoff/srh_pipe_eco.toml -D start=$(ECO_PIPE_START) -D eco=$(ECO_PIPE) -j $(ECO_THREADS) \
		--out $(ECO_PIPE_SIGNOFF)

# srh_slice, with the ECO'd pipe's views
ECO_TOP_SDC = constraints/srh_slice_func.sdc constraints/srh_slice_shift.sdc constraints/srh_slice_flow.sdc
ECO_TOP_FLOW = flow/srh_slice/settings.tcl flow/srh_slice/settings_cts.tcl flow/srh_slice/init.tcl \
	flow/srh_slice/report.tcl flow/srh_pipe/report.tcl flow/common/asap7.mk flow/eco/top_session.tcl
ECO_TOP_PIPE_VIEWS = $(ECO_PIPE)/views/srh_pipe.lef $(addprefix $(ECO_PIPE)/views/srh_pipe_,SS.lib TT.lib FF.lib)

eco-top: kit eco-pipe-views $(if $(filter build/srh_slice,$(ECO_TOP_START)),top-final)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$(STAMP) $(ECO_TOP)/6_final.stamp --output $(ECO_TOP)/6_final.odb --output $(ECO_TOP)/6_final.def \
		--output $(ECO_TOP)/6_final.v \
		--input $(ECO_TOP_START)/6_final.odb $(addprefix --input ,$(ECO_KIT_FILES) $(ECO_TOP_PIPE_VIEWS)) \
		$(addprefix --input ,$(ECO_TOP_SDC) $(ECO_TOP_FLOW) $(ECO_SCRIPTS)) \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(ECO_MAKE) eco-top-steps

eco-top-steps:
	ECO_DB=$(ECO_TOP_START)/6_final.odb ECO_SPEF=$(ECO_TOP)/eco_start.spef $(ECO_TOP_ENV) \
		$(ECO_OPENROAD) -log $(ECO_TOP)/logs/eco_extract.log flow/eco/extract.tcl
	$(ECO_TOP_ENV) $(ECO_OPENROAD) -log $(ECO_TOP)/logs/eco_repair.log flow/eco/repair.tcl
	$(call eco_route,$(ECO_TOP_ENV),$(ECO_TOP))

# The pipes' GDS is merged from the pipe's ECO build, the file that the sign-off names
eco-top-gds: eco-top eco-pipe-gds
	$(STAMP) $(ECO_TOP)/6_final_gds.stamp --output $(ECO_TOP)/6_final.gds \
		--input $(ECO_TOP)/6_final.def --input $(ECO_PIPE)/views/srh_pipe.lef --input $(ECO_PIPE)/6_final.gds \
		--input flow/srh_slice/gds.py --input flow/srh_pipe/gds.py \
		--value '$(FLOW_HOME)' -- $(ECO_MAKE) eco-top-gds-steps

eco-top-gds-steps:
	$$PYTHON_EXE flow/srh_slice/gds.py $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.gds \
		--block-lef $(ECO_PIPE)/views/srh_pipe.lef --block-gds $(ECO_PIPE)/6_final.gds \
		> $(ECO_TOP)/logs/6_final_gds.log 2>&1 || { tail $(ECO_TOP)/logs/6_final_gds.log; exit 1; }
	tail -3 $(ECO_TOP)/logs/6_final_gds.log

eco-top-checks: eco-top
	python3 scripts/check_banned.py --list build/kit/banned_cells.txt $(ECO_TOP)/6_final.v
	python3 scripts/eco_changes.py $(ECO_TOP_START)/6_final.odb $(ECO_TOP)/6_final.odb \
		--list $(ECO_TOP)/reports/eco_changed_cells.txt
	python3 scripts/eco_macros.py $(ECO_TOP_START)/6_final.odb $(ECO_TOP)/6_final.odb

eco-top-signoff: eco-top-gds eco-top-checks
	signoff run signoff/srh_slice_eco.toml -D start=$(ECO_TOP_START) -D eco=$(ECO_TOP) -D pipe=$(ECO_PIPE) \
		-D pipe_signoff=$(ECO_PIPE_SIGNOFF) -j $(ECO_THREADS) --out $(ECO_TOP_SIGNOFF)

eco-signoff: eco-pipe-signoff eco-top-signoff

# Fail-once tests of the ECO's own checks, each on a bad input made from a
# real database or netlist: a flop of the ECO'd pipe turned SLVT, the pipe's
# placed database as the start (the tree and hold repair lie between), and
# one macro moved in memory
ECO_SELFTEST = build/eco_selftest
ECO_TESTS = banned_pipe changes_pipe macros_pipe macros_top

define eco_fails
	@mkdir -p $(ECO_SELFTEST)/logs
	@log=$(ECO_SELFTEST)/logs/$(1).log; \
	if $(2) > $$log 2>&1; then \
		echo "FAIL $(1): the check passed on its bad input" | tee $$log.status; \
	elif grep -q -- '$(3)' $$log; then \
		echo "PASS $(1): failed as it must, $$(grep -m1 -- '$(3)' $$log)" | tee $$log.status; \
	else \
		echo "FAIL $(1): failed, but not with '$(3)' (see $$log)" | tee $$log.status; \
	fi
endef

.PHONY: $(addprefix eco-test-,$(ECO_TESTS))

eco-selftest:
	@rm -f $(ECO_SELFTEST)/logs/*.status
	-@$(ECO_MAKE) -k $(addprefix eco-test-,$(ECO_TESTS))
	@failed=0; echo; \
	for name in $(ECO_TESTS); do \
		file=$(ECO_SELFTEST)/logs/$$name.log.status; \
		if [ ! -f $$file ]; then echo "FAIL $$name: did not run"; failed=$$((failed + 1)); \
		else cat $$file; grep -q '^FAIL' $$file && failed=$$((failed + 1)); fi; \
	done; \
	echo "$(words $(ECO_TESTS)) tests, $$failed failed or not run"; \
	[ $$failed -eq 0 ]

ECO_BANNED_VERDICT = check_banned: FAIL, 1 banned instance (SDFHx1_ASAP7_75t_SL)
ECO_CHANGES_VERDICT = eco_changes: FAIL, [0-9]* of [0-9]* cells changed
ECO_MACROS_VERDICT = eco_macros: FAIL, 1 faults in

eco-test-banned_pipe: $(ECO_PIPE)/6_final.v
	@mkdir -p $(ECO_SELFTEST)
	sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_SL /' $< > $(ECO_SELFTEST)/banned_pipe.v
	$(call eco_fails,banned_pipe,python3 scripts/check_banned.py --list build/kit/banned_cells.txt \
		$(ECO_SELFTEST)/banned_pipe.v,$(ECO_BANNED_VERDICT))

eco-test-changes_pipe: $(ECO_PIPE)/6_final.odb
	$(call eco_fails,changes_pipe,python3 scripts/eco_changes.py $(ECO_PIPE_START)/3_place.odb $<,$(ECO_CHANGES_VERDICT))

eco-test-macros_pipe: $(ECO_PIPE)/6_final.odb
	$(call eco_fails,macros_pipe,python3 scripts/eco_macros.py $(ECO_PIPE_START)/6_final.odb $< --fault,$(ECO_MACROS_VERDICT))

eco-test-macros_top: $(ECO_TOP)/6_final.odb
	$(call eco_fails,macros_top,python3 scripts/eco_macros.py $(ECO_TOP_START)/6_final.odb $< --fault,$(ECO_MACROS_VERDICT))

# The project's own checks on the ECO'd levels, under the updated kit: the
# flat ones read its libraries and wires extracted with its rules (the pipe's
# from its views, the top's here). bus_m4 is left out, because it scales M4
# once more on top of the updated rules.
ECO_CHECKS = build/eco_checks
ECO_CHECK_STEPS = slvt_share floorplan_pipe floorplan_top clock_slew flat_timing clock_tree \
	scan_flush_pipe scan_flush_slice reset_x_gate

.PHONY: eco-checks
eco-checks: eco-top eco-pipe-views
	FLAT_LIBERTY=$(abspath $(ECO_KIT))/lib/NLDM $(ECO_MAKE) checks CHECKS=$(ECO_CHECKS) \
		CHECK_STEPS='$(ECO_CHECK_STEPS)' CHECK_RULES=$(abspath $(ECO_KIT))/rcx_patterns.rules \
		CHECK_PIPE_DB=$(ECO_PIPE)/6_final.odb CHECK_PIPE_NETLIST=$(ECO_PIPE)/6_final.v \
		CHECK_PIPE_SPEF='$(ECO_PIPE)/views/srh_pipe_{corner}.spef' \
		CHECK_TOP_DB=$(ECO_TOP)/6_final.odb CHECK_TOP_NETLIST=$(ECO_TOP)/6_final.v

# Hand-off views of both ECO'd levels: GDS, abstract, timing models and
# parasitics a corner, netlists, SDCs by mode and the ECO's change counts
HANDOFF_DIR = build/handoff
HANDOFF_SLICE = $(HANDOFF_DIR)/srh_slice
HANDOFF_PIPE = $(HANDOFF_DIR)/srh_pipe
HANDOFF_FILES = $(addprefix $(HANDOFF_SLICE)/srh_slice,.gds .lef .v .spef _SS.lib _TT.lib _FF.lib \
		_SS_early.lib _TT_early.lib _FF_early.lib _func.sdc _shift.sdc) \
	$(addprefix $(HANDOFF_PIPE)/srh_pipe,.gds .lef .v _SS.lib _TT.lib _FF.lib \
		_SS_early.lib _TT_early.lib _FF_early.lib .spef _func.sdc _shift.sdc) \
	$(HANDOFF_DIR)/eco_changes.txt $(HANDOFF_DIR)/SHA256SUMS

.PHONY: handoff handoff-steps
handoff: eco-top-gds eco-pipe-gds eco-pipe-views
	$(STAMP) $(HANDOFF_DIR).stamp $(addprefix --output ,$(HANDOFF_FILES)) \
		--input $(ECO_TOP)/6_final.odb --input $(ECO_TOP)/6_final.v --input $(ECO_TOP)/6_final.gds \
		--input $(ECO_PIPE)/6_final.odb --input $(ECO_PIPE)/6_final.gds $(addprefix --input ,$(ECO_PIPE_VIEWS)) \
		--input $(ECO_TOP_START)/6_final.odb --input $(ECO_PIPE_START)/6_final.odb \
		$(addprefix --input ,$(ECO_KIT_FILES) $(ECO_TOP_SDC) $(ECO_TOP_FLOW) $(ECO_PIPE_SDC) $(ECO_PIPE_FLOW)) \
		--input constraints/srh_pipe_views.sdc \
		--input flow/eco/kit.tcl --input flow/eco/handoff.tcl --input flow/eco/handoff_pipe.tcl \
		--input flow/eco/early_model.tcl --input scripts/eco_changes.py \
		--value '$(FLOW_HOME)' -- $(ECO_MAKE) handoff-steps

handoff-steps:
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_SLICE) $(HANDOFF_PIPE) $(HANDOFF_DIR)/logs
	cp $(ECO_PIPE)/6_final.gds $(HANDOFF_PIPE)/srh_pipe.gds
	cp $(ECO_PIPE)/views/srh_pipe.lef $(ECO_PIPE)/views/srh_pipe.v $(ECO_PIPE)/views/srh_pipe_func.sdc \
		$(ECO_PIPE)/views/srh_pipe_shift.sdc $(HANDOFF_PIPE)/
	cp $(ECO_PIPE)/views/srh_pipe.spef $(HANDOFF_PIPE)/srh_pipe.spef
	for corner in SS TT FF; do \
		ECO_VIEW=$$corner ECO_HANDOFF=$(HANDOFF_PIPE) $(ECO_PIPE_ENV) \
			$(ECO_OPENROAD) -log $(HANDOFF_DIR)/logs/pipe_$$corner.log flow/eco/handoff_pipe.tcl || exit 1; \
	done
	for view in lef extract SS TT FF; do \
		ECO_VIEW=$$view ECO_HANDOFF=$(HANDOFF_SLICE) $(ECO_TOP_ENV) ECO_PIPE_VIEWS=$(HANDOFF_PIPE) \
			$(ECO_OPENROAD) -log $(HANDOFF_DIR)/logs/slice_$$view.log flow/eco/handoff.tcl || exit 1; \
	done
	cat $(ECO_TOP)/6_final.v $(ECO_PIPE)/6_final.v > $(HANDOFF_SLICE)/srh_slice.v
	cp $(ECO_TOP)/6_final.gds $(HANDOFF_SLICE)/srh_slice.gds
	cp constraints/srh_slice_func.sdc $(HANDOFF_SLICE)/srh_slice_func.sdc
	cp constraints/srh_slice_shift.sdc $(HANDOFF_SLICE)/srh_slice_shift.sdc
	{ echo "srh_pipe"; python3 scripts/eco_changes.py $(ECO_PIPE_START)/6_final.odb $(ECO_PIPE)/6_final.odb; \
	  echo; echo "srh_slice"; python3 scripts/eco_changes.py $(ECO_TOP_START)/6_final.odb $(ECO_TOP)/6_final.odb; \
	} > $(HANDOFF_DIR)/eco_changes.txt
	cat $(HANDOFF_DIR)/eco_changes.txt
	cd $(HANDOFF_DIR) && sha256sum srh_slice/* srh_pipe/* eco_changes.txt > SHA256SUMS

# The slice's timing models against flat timing on every port, at SS and FF,
# with the updated kit's libraries and the ECO's extracted wires
.PHONY: handoff-compare
handoff-compare: handoff
	python3 scripts/model_compare.py --top-netlist $(ECO_TOP)/6_final.v --pipe-netlist $(ECO_PIPE)/6_final.v \
		--pipe-spef $(HANDOFF_PIPE)/srh_pipe.spef --top-spef $(HANDOFF_SLICE)/srh_slice.spef \
		--slice-lib '$(HANDOFF_SLICE)/srh_slice_{corner}.lib' \
		--slice-early-lib '$(HANDOFF_SLICE)/srh_slice_{corner}_early.lib' --liberty-dir $(ECO_KIT)/lib/NLDM \
		--out $(HANDOFF_DIR)/model_compare

# Fail-once test of the comparison: the slice's SS and FF models written
# without the reset bounds (HANDOFF_BOUNDS=off), which the comparison must
# find optimistic at the resets
HANDOFF_SELFTEST = build/handoff_selftest
HANDOFF_SELFTEST_VERDICT = resets input setup: model optimistic

.PHONY: handoff-selftest
handoff-selftest: handoff
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/srh_slice $(HANDOFF_SELFTEST)/logs
	cp $(HANDOFF_SLICE)/srh_slice.spef $(HANDOFF_SELFTEST)/srh_slice/srh_slice.spef
	for corner in SS FF; do \
		HANDOFF_BOUNDS=off ECO_VIEW=$$corner ECO_HANDOFF=$(HANDOFF_SELFTEST)/srh_slice $(ECO_TOP_ENV) \
			ECO_PIPE_VIEWS=$(HANDOFF_PIPE) $(ECO_OPENROAD) -log $(HANDOFF_SELFTEST)/logs/slice_$$corner.log \
			flow/eco/handoff.tcl || exit 1; \
	done
	@log=$(HANDOFF_SELFTEST)/logs/model_compare.log; \
	if python3 scripts/model_compare.py --top-netlist $(ECO_TOP)/6_final.v --pipe-netlist $(ECO_PIPE)/6_final.v \
		--pipe-spef $(HANDOFF_PIPE)/srh_pipe.spef --top-spef $(HANDOFF_SLICE)/srh_slice.spef \
		--slice-lib '$(HANDOFF_SELFTEST)/srh_slice/srh_slice_{corner}.lib' \
		--slice-early-lib '$(HANDOFF_SELFTEST)/srh_slice/srh_slice_{corner}_early.lib' \
		--liberty-dir $(ECO_KIT)/lib/NLDM --out $(HANDOFF_SELFTEST)/model_compare > $$log 2>&1; then \
		echo "FAIL model_compare_bounds: the comparison passed models without the reset bounds" | tee $$log.status; \
		exit 1; \
	elif grep -q -- '$(HANDOFF_SELFTEST_VERDICT)' $$log; then \
		echo "PASS model_compare_bounds: failed as it must, $$(grep -m1 -- '$(HANDOFF_SELFTEST_VERDICT)' $$log)" \
			| tee $$log.status; \
	else \
		echo "FAIL model_compare_bounds: failed, but not with '$(HANDOFF_SELFTEST_VERDICT)' (see $$log)" \
			| tee $$log.status; \
		exit 1; \
	fi

# Picture of the ECO'd slice for the README
.PHONY: eco-top-image
eco-top-image: eco-top-checks
	$(STAMP) $(ECO_TOP)/image.stamp --output doc/images/srh_slice_eco.png \
		--input $(ECO_TOP)/6_final.odb --input $(ECO_TOP)/reports/eco_changed_cells.txt \
		--input flow/eco/image.tcl --value '$(FLOW_HOME)' -- $(ECO_MAKE) eco-top-image-steps

eco-top-image-steps:
	$(ECO_TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(ECO_THREADS) \
		-log $(ECO_TOP)/logs/image.log flow/eco/image.tcl
	convert $(ECO_TOP)/6_final_eco.png -colors 16 PNG8:doc/images/srh_slice_eco.png \
		|| cp $(ECO_TOP)/6_final_eco.png doc/images/srh_slice_eco.png
