# srh_slice flow targets, included from the project's Makefile (FLOW_HOME,
# ASAP7_DONT_USE and STAMP come from there)

TOP = build/srh_slice
TOP_THREADS = 8
# Detailed routing of the top is most of its run time, so it gets most of the machine
TOP_ROUTE_THREADS = 12
TOP_CONFIG = flow/srh_slice/config.mk
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_PYTHON = $(TOP_OPENROAD) -python
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)' DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP)/orfs)
TOP_RESULTS = $(abspath $(TOP)/orfs)/results/asap7/srh_slice/base
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC = constraints/srh_slice_func.sdc constraints/srh_slice_shift.sdc constraints/srh_slice_flow.sdc
TOP_COMMON = flow/srh_slice/settings.tcl flow/srh_slice/init.tcl flow/srh_slice/report.tcl \
	flow/srh_pipe/report.tcl
TOP_LATE = $(TOP_COMMON) flow/srh_slice/settings_cts.tcl flow/srh_slice/clock_report.tcl \
	flow/srh_slice/clock_chains.tcl
TOP_PIPE = build/srh_pipe
TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

export TOP_DONT_USE = $(ASAP7_DONT_USE)

.PHONY: top-synth top-views top-floorplan top-place top-check top-bumps top-early
.PHONY: top-cts top-route top-final top-gds top-signoff
.PHONY: top-synth-steps top-views-steps top-floorplan-steps top-place-steps top-cts-steps
.PHONY: top-route-steps top-final-steps top-gds-steps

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

# The routed pipe's hand-off views, copied so that a stage never reads a set
# that the pipe's own flow is halfway through rewriting
TOP_PIPE_VIEWS = srh_pipe.lef srh_pipe_SS.lib srh_pipe_TT.lib srh_pipe_FF.lib

top-views:
	$(STAMP) $(TOP)/views.stamp $(addprefix --output $(TOP)/views/,$(TOP_PIPE_VIEWS)) \
		$(addprefix --input $(TOP_PIPE)/views/,$(TOP_PIPE_VIEWS)) \
		$(addprefix --input $(TOP_PIPE)/reports/6_final_,$(addsuffix _clock_tree.txt,SS FF)) \
		-- $(TOP_MAKE) top-views-steps

top-views-steps:
	rm -rf $(TOP)/views
	mkdir -p $(TOP)/views
	cp $(addprefix $(TOP_PIPE)/views/,$(TOP_PIPE_VIEWS)) $(TOP)/views/
	for corner in SS FF; do \
		cp $(TOP_PIPE)/reports/6_final_$${corner}_clock_tree.txt $(TOP)/views/srh_pipe_$${corner}_clock_tree.txt || exit 1; \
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
		--output doc/images/srh_slice_bus.png \
		--input $(TOP)/2_floorplan.odb --input $(TOP)/views $(addprefix --input ,$(TOP_SDC) $(TOP_COMMON)) \
		--input flow/srh_slice/place.tcl --input flow/srh_slice/scan_stitch.tcl \
		--input flow/srh_slice/scan_repeaters.tcl --input flow/srh_slice/bus_repeaters.tcl \
		--input flow/srh_slice/bus_image.tcl \
		--input flow/srh_slice/place_report.tcl \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(TOP_MAKE) top-place-steps

top-place-steps:
	@mkdir -p $(TOP)/logs $(TOP)/reports doc/images
	$(TOP_OPENROAD) -log $(TOP)/logs/3_place.log flow/srh_slice/place.tcl
	$(TOP_OPENROAD) -log $(TOP)/logs/3_place_report.log flow/srh_slice/place_report.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(TOP_THREADS) \
		-log $(TOP)/logs/3_place_bus_image.log flow/srh_slice/bus_image.tcl
	cp $(TOP)/3_place_bus_repeaters.png doc/images/srh_slice_bus.png

# From the clock trees on, sessions load SS and FF with the pipe's views of both.
top-cts: top-place
	$(STAMP) $(TOP)/4_cts.stamp --output $(TOP)/4_cts.odb \
		--input $(TOP)/3_place.odb --input $(TOP)/views $(addprefix --input ,$(TOP_SDC) $(TOP_LATE)) \
		--input flow/srh_slice/cts.tcl --input flow/srh_slice/sram_clock.tcl \
		--input flow/srh_slice/cts_repair.tcl \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(TOP_MAKE) top-cts-steps

top-cts-steps:
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_OPENROAD) -log $(TOP)/logs/4_1_cts.log flow/srh_slice/cts.tcl
	$(TOP_OPENROAD) -log $(TOP)/logs/4_cts.log flow/srh_slice/cts_repair.tcl

top-route: top-cts
	$(STAMP) $(TOP)/5_route.stamp --output $(TOP)/5_route.odb \
		--output doc/images/srh_slice_congestion.png \
		--input $(TOP)/4_cts.odb --input $(TOP)/views $(addprefix --input ,$(TOP_SDC) $(TOP_LATE)) \
		--input flow/srh_slice/grt.tcl --input flow/srh_slice/clock_rebalance.tcl \
		--input flow/srh_slice/congestion_image.tcl \
		--input flow/srh_slice/route.tcl --input flow/srh_slice/route_repair.tcl \
		--input flow/srh_slice/port_registers.tcl \
		--input flow/eco/eco.tcl \
		--value '$(FLOW_HOME)' --value '$(ASAP7_DONT_USE)' -- $(TOP_MAKE) top-route-steps

top-route-steps:
	@mkdir -p $(TOP)/logs $(TOP)/reports doc/images
	TOP_GRT_STEP=balance $(TOP_OPENROAD) -log $(TOP)/logs/5_0_balance.log flow/srh_slice/grt.tcl
	TOP_GRT_STEP=repair $(TOP_OPENROAD) -log $(TOP)/logs/5_1_grt.log flow/srh_slice/grt.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(TOP_THREADS) \
		-log $(TOP)/logs/5_1_grt_image.log flow/srh_slice/congestion_image.tcl
	convert $(TOP)/5_1_grt_congestion.png -colors 32 PNG8:doc/images/srh_slice_congestion.png \
		|| cp $(TOP)/5_1_grt_congestion.png doc/images/srh_slice_congestion.png
	openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit -log $(TOP)/logs/5_2_route.log flow/srh_slice/route.tcl
	TOP_REPAIR_STEP=extract $(TOP_OPENROAD) -log $(TOP)/logs/5_2_extract.log flow/srh_slice/route_repair.tcl
	TOP_REPAIR_STEP=repair $(TOP_OPENROAD) -log $(TOP)/logs/5_2_repair.log flow/srh_slice/route_repair.tcl
	$(call top_repair_route)

# Detailed route after the repair on extracted wires, when it changed any cell,
# tried again while the router stops on a new pin without an access point
# (DRT-1231): the pin goes on a list, and the nets of its cell and of the
# cells beside it lose their wires.
TOP_REPAIR_RETRIES = 2
define top_repair_route
	rm -f $(TOP)/reports/5_2_repair_access_pins.txt
	[ -f $(TOP)/5_2_repair.odb ] || exit 0; \
	for attempt in $$(seq 0 $(TOP_REPAIR_RETRIES)); do \
		log=$(TOP)/logs/5_2_repair_route_$$attempt.log; \
		TOP_REPAIR_STEP=route openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit \
			-log $$log flow/srh_slice/route_repair.tcl && exit 0; \
		pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
		[ -n "$$pins" ] || exit 1; \
		echo "$$pins" >> $(TOP)/reports/5_2_repair_access_pins.txt; \
	done; \
	echo "detailed route after the repair: a pin without access point in every attempt"; exit 1
endef

top-final: top-route
	$(STAMP) $(TOP)/6_final.stamp --output $(TOP)/6_final.odb --output $(TOP)/6_final.def \
		--output $(TOP)/6_final.v --output doc/images/srh_slice_route.png \
		--input $(TOP)/5_route.odb --input $(TOP)/views $(addprefix --input ,$(TOP_SDC) $(TOP_LATE)) \
		--input flow/srh_slice/final.tcl \
		--value '$(FLOW_HOME)' -- $(TOP_MAKE) top-final-steps

top-final-steps:
	@mkdir -p $(TOP)/logs $(TOP)/reports doc/images
	$(TOP_OPENROAD) -log $(TOP)/logs/6_final.log flow/srh_slice/final.tcl
	convert $(TOP)/6_final.png -colors 16 PNG8:doc/images/srh_slice_route.png \
		|| cp $(TOP)/6_final.png doc/images/srh_slice_route.png

# The pipe's GDS is merged as it stands in the pipe's build, the same file
# that the sign-off names.
top-gds: top-final
	$(STAMP) $(TOP)/6_final_gds.stamp --output $(TOP)/6_final.gds \
		--input $(TOP)/6_final.def --input $(TOP)/views/srh_pipe.lef --input $(TOP_PIPE)/6_final.gds \
		--input flow/srh_slice/gds.py --input flow/srh_pipe/gds.py \
		--value '$(FLOW_HOME)' -- $(TOP_MAKE) top-gds-steps

top-gds-steps:
	$$PYTHON_EXE flow/srh_slice/gds.py $(TOP)/6_final.def $(TOP)/6_final.gds \
		--block-lef $(TOP)/views/srh_pipe.lef --block-gds $(TOP_PIPE)/6_final.gds \
		> $(TOP)/logs/6_final_gds.log 2>&1 || { tail $(TOP)/logs/6_final_gds.log; exit 1; }
	tail -3 $(TOP)/logs/6_final_gds.log

# Whole sign-off of the top, over an hour; the check levels reads the pipe's own run
top-signoff: top-gds
	signoff run signoff/srh_slice.toml -j $(TOP_THREADS) --out build/signoff/srh_slice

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
