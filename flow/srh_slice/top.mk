# srh_slice flow targets, included from the project's Makefile (FLOW_HOME,
# ASAP7_DONT_USE and STAMP come from there)

TOP = build/srh_slice
TOP_THREADS = 4
TOP_CONFIG = flow/srh_slice/config.mk
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_PYTHON = $(TOP_OPENROAD) -python
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)' DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP)/orfs)
TOP_RESULTS = $(abspath $(TOP)/orfs)/results/asap7/srh_slice/base
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC = constraints/srh_slice_func.sdc constraints/srh_slice_shift.sdc
TOP_COMMON = flow/srh_slice/settings.tcl flow/srh_slice/init.tcl flow/srh_slice/report.tcl
TOP_PIPE_DB = build/srh_pipe/3_place.odb
TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

export TOP_DONT_USE = $(ASAP7_DONT_USE)

.PHONY: top-synth top-views top-floorplan top-place top-check top-bumps top-early
.PHONY: top-synth-steps top-views-steps top-floorplan-steps top-place-steps

top-synth:
	@mkdir -p $(TOP)/logs
	$(STAMP) $(TOP)/1_synth.stamp --output $(TOP)/1_synth.v --output $(TOP)/synchronizers.txt \
		--input $(TOP_CONFIG) --input flow/common/asap7.mk --input flow/srh_slice/synchronizers.py \
		$(addprefix --input ,$(TOP_RTL) constraints/srh_slice_func.sdc) \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(TOP_MAKE) top-synth-steps

top-synth-steps:
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	yosys -q -p 'read_rtlil $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil; hierarchy -top srh_slice; write_json $(TOP)/hierarchy.json'
	python3 flow/srh_slice/synchronizers.py $(TOP)/hierarchy.json > $(TOP)/synchronizers.txt

# Abstract and timing model of the placed pipe, one corner per session
top-views:
	@mkdir -p $(TOP)/logs $(TOP)/views
	$(STAMP) $(TOP)/views.stamp --output $(TOP)/views/srh_pipe.lef \
		$(addprefix --output $(TOP)/views/srh_pipe_,$(addsuffix .lib,SS TT FF)) \
		--input $(TOP_PIPE_DB) --input constraints/srh_pipe_func.sdc \
		--input flow/srh_slice/views.tcl --input flow/srh_slice/settings.tcl \
		--value '$(FLOW_HOME)' -- $(TOP_MAKE) top-views-steps

top-views-steps:
	TOP_VIEW=lef TOP_PIPE_DB=$(TOP_PIPE_DB) \
		$(TOP_OPENROAD) -log $(TOP)/logs/views_lef.log flow/srh_slice/views.tcl
	for corner in SS TT FF; do \
		TOP_VIEW=$$corner TOP_PIPE_DB=$(TOP_PIPE_DB) \
			$(TOP_OPENROAD) -log $(TOP)/logs/views_$$corner.log flow/srh_slice/views.tcl || exit 1; \
	done

top-floorplan: top-synth top-views
	$(STAMP) $(TOP)/2_floorplan.stamp --output $(TOP)/2_floorplan.odb \
		--input $(TOP)/1_synth.v --input $(TOP)/synchronizers.txt --input $(TOP)/views \
		$(addprefix --input ,$(TOP_SDC) $(TOP_COMMON)) \
		--input flow/srh_slice/floorplan.tcl --input flow/srh_slice/macros.tcl \
		--input flow/srh_slice/pins.tcl --input flow/srh_slice/pdn.tcl \
		--input flow/srh_slice/scan_swap.tcl \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(TOP_MAKE) top-floorplan-steps

top-floorplan-steps:
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_OPENROAD) -log $(TOP)/logs/2_floorplan.log flow/srh_slice/floorplan.tcl

top-place: top-floorplan
	$(STAMP) $(TOP)/3_place.stamp --output $(TOP)/3_place.odb \
		--output $(TOP)/reports/3_place_buses.txt --output doc/images/srh_slice_place.png \
		--input $(TOP)/2_floorplan.odb $(addprefix --input ,$(TOP_SDC) $(TOP_COMMON)) \
		--input flow/srh_slice/place.tcl --input flow/srh_slice/scan_stitch.tcl \
		--input flow/srh_slice/scan_repeaters.tcl \
		--input flow/srh_slice/place_report.tcl \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(TOP_MAKE) top-place-steps

top-place-steps:
	@mkdir -p $(TOP)/logs $(TOP)/reports doc/images
	$(TOP_OPENROAD) -log $(TOP)/logs/3_place.log flow/srh_slice/place.tcl
	$(TOP_OPENROAD) -log $(TOP)/logs/3_place_report.log flow/srh_slice/place_report.tcl

# The floorplan check, then again with one pipe and one pin moved in memory,
# which it must refuse
top-check: top-place
	$(TOP_PYTHON) scripts/check_top_floorplan.py $(TOP)/3_place.odb
	! $(TOP_PYTHON) scripts/check_top_floorplan.py $(TOP)/3_place.odb --fault > $(TOP)/reports/check_fault.txt
	tail -1 $(TOP)/reports/check_fault.txt

# Bump feed points for sign-off, written into signoff/srh_slice.toml
top-bumps: top-floorplan
	$(TOP_PYTHON) scripts/srh_slice_bumps.py $(TOP)/2_floorplan.odb signoff/srh_slice.toml

top-early: top-synth
	signoff run -j $(TOP_THREADS) signoff/srh_slice.toml --early $(TOP)/1_synth.v --out $(TOP)/early
