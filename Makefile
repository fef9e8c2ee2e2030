# Cremona-SRH physical flow. Each stage reruns only when the content of its
# inputs changes (flow/common/stamp.py), whatever the files' dates.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/common/asap7.mk
export ASAP7_DONT_USE
export QT_QPA_PLATFORM = offscreen

THREADS = 8
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
STAMP = python3 flow/common/stamp.py
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'

.PHONY: pipe-synth pipe-floorplan pipe-place pipe-check pipe-cts pipe-route pipe-eco pipe-final pipe-gds
.PHONY: pipe-views pipe-signoff
.PHONY: pipe-synth-steps pipe-floorplan-steps pipe-place-steps pipe-cts-steps pipe-route-steps
.PHONY: pipe-eco-steps pipe-final-steps pipe-gds-steps pipe-views-steps

# srh_pipe
PIPE = build/srh_pipe
PIPE_CONFIG = flow/srh_pipe/config.mk
PIPE_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(PIPE_CONFIG)) WORK_HOME=$(abspath $(PIPE)/orfs)
PIPE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/srh_pipe.json"))["files"]))')
PIPE_SDC = constraints/srh_pipe_func.sdc constraints/srh_pipe_shift.sdc constraints/srh_pipe_flow.sdc
PIPE_COMMON = flow/common/asap7_init.tcl flow/common/asap7.mk flow/srh_pipe/settings.tcl \
	flow/srh_pipe/report.tcl
PIPE_CORNERS = $(PIPE_COMMON) flow/srh_pipe/corners.tcl

pipe-synth:
	@mkdir -p $(PIPE)
	$(STAMP) $(PIPE)/1_synth.stamp --output $(PIPE)/1_synth.v \
		--input $(PIPE_CONFIG) --input flow/common/asap7.mk --input flow/srh_pipe/synth_report.tcl \
		$(addprefix --input ,$(PIPE_RTL) constraints/srh_pipe_func.sdc) \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-synth-steps

pipe-synth-steps:
	$(PIPE_ORFS) clean_synth
	$(PIPE_ORFS) synth
	cp $(PIPE)/orfs/results/asap7/srh_pipe/base/1_2_yosys.v $(PIPE)/1_synth.v
	$(OPENROAD) -log $(PIPE)/logs/1_synth_report.log flow/srh_pipe/synth_report.tcl

pipe-floorplan: pipe-synth
	$(STAMP) $(PIPE)/2_floorplan.stamp --output $(PIPE)/2_floorplan.odb \
		--input $(PIPE)/1_synth.v $(addprefix --input ,$(PIPE_SDC) $(PIPE_COMMON)) \
		--input flow/srh_pipe/floorplan.tcl --input flow/srh_pipe/macros.tcl \
		--input flow/srh_pipe/pins.tcl --input flow/srh_pipe/pdn.tcl \
		--input flow/srh_pipe/scan_swap.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-floorplan-steps

pipe-floorplan-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports
	$(OPENROAD) -log $(PIPE)/logs/2_floorplan.log flow/srh_pipe/floorplan.tcl

pipe-place: pipe-floorplan
	$(STAMP) $(PIPE)/3_place.stamp --output $(PIPE)/3_place.odb \
		--input $(PIPE)/2_floorplan.odb $(addprefix --input ,$(PIPE_SDC) $(PIPE_COMMON)) \
		--input flow/srh_pipe/place_global.tcl --input flow/srh_pipe/scan_stitch.tcl \
		--input flow/srh_pipe/place.tcl --input flow/srh_pipe/port_buffers.tcl \
		--input flow/common/fanout_tree.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-place-steps

pipe-place-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports doc/images
	$(OPENROAD) -log $(PIPE)/logs/3_1_place_gp.log flow/srh_pipe/place_global.tcl
	$(OPENROAD) -log $(PIPE)/logs/3_place.log flow/srh_pipe/place.tcl
	convert $(PIPE)/3_place.png -colors 16 PNG8:doc/images/srh_pipe_place.png \
		|| cp $(PIPE)/3_place.png doc/images/srh_pipe_place.png

pipe-check: pipe-place
	python3 scripts/check_floorplan.py $(PIPE)/3_place.odb

pipe-cts: pipe-place
	$(STAMP) $(PIPE)/4_cts.stamp --output $(PIPE)/4_cts.odb \
		--input $(PIPE)/3_place.odb $(addprefix --input ,$(PIPE_SDC) $(PIPE_CORNERS)) \
		--input flow/srh_pipe/cts.tcl --input flow/srh_pipe/sram_clock.tcl \
		--input flow/srh_pipe/scan_reorder.tcl --input flow/srh_pipe/cts_repair.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-cts-steps

pipe-cts-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports
	$(OPENROAD) -log $(PIPE)/logs/4_1_cts.log flow/srh_pipe/cts.tcl
	$(OPENROAD) -log $(PIPE)/logs/4_cts.log flow/srh_pipe/cts_repair.tcl

pipe-route: pipe-cts
	$(STAMP) $(PIPE)/5_route.stamp --output $(PIPE)/5_route.odb \
		--input $(PIPE)/4_cts.odb $(addprefix --input ,$(PIPE_SDC) $(PIPE_CORNERS)) \
		--input flow/srh_pipe/grt.tcl --input flow/srh_pipe/route.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-route-steps

pipe-route-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports
	$(OPENROAD) -log $(PIPE)/logs/5_1_grt.log flow/srh_pipe/grt.tcl
	$(OPENROAD) -log $(PIPE)/logs/5_route.log flow/srh_pipe/route.tcl

# Hold ECO on the routed pipe, against extracted wires
pipe-eco: pipe-route
	$(STAMP) $(PIPE)/5_2_eco.stamp --output $(PIPE)/5_2_eco.odb \
		--input $(PIPE)/5_route.odb $(addprefix --input ,$(PIPE_SDC) $(PIPE_CORNERS)) \
		--input flow/srh_pipe/eco_hold.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-eco-steps

pipe-eco-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports
	PIPE_ECO_STEP=extract $(OPENROAD) -log $(PIPE)/logs/5_2_eco_extract.log flow/srh_pipe/eco_hold.tcl
	PIPE_ECO_STEP=repair $(OPENROAD) -log $(PIPE)/logs/5_2_eco.log flow/srh_pipe/eco_hold.tcl
	$(call pipe_eco_route)

# Detailed route of the hold ECO, tried again while the router stops on a new
# pin without an access point (DRT-1231): the pin goes on a list, and the nets
# of its cell and of the cells beside it lose their wires.
PIPE_ECO_RETRIES = 4
define pipe_eco_route
	rm -f $(PIPE)/reports/5_2_eco_access_pins.txt
	for attempt in $$(seq 0 $(PIPE_ECO_RETRIES)); do \
		log=$(PIPE)/logs/5_2_eco_route_$$attempt.log; \
		PIPE_ECO_STEP=route $(OPENROAD) -log $$log flow/srh_pipe/eco_hold.tcl && exit 0; \
		pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
		[ -n "$$pins" ] || exit 1; \
		echo "$$pins" >> $(PIPE)/reports/5_2_eco_access_pins.txt; \
	done; \
	echo "hold ECO: a pin without an access point in every attempt"; exit 1
endef

pipe-final: pipe-eco
	$(STAMP) $(PIPE)/6_final.stamp --output $(PIPE)/6_final.odb --output $(PIPE)/6_final.def \
		--output $(PIPE)/6_final.v --output doc/images/srh_pipe_route.png \
		--input $(PIPE)/5_2_eco.odb $(addprefix --input ,$(PIPE_SDC) $(PIPE_COMMON)) \
		--input flow/srh_pipe/final.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-final-steps

pipe-final-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports doc/images
	$(OPENROAD) -log $(PIPE)/logs/6_final.log flow/srh_pipe/final.tcl
	convert $(PIPE)/6_final.png -colors 16 PNG8:doc/images/srh_pipe_route.png \
		|| cp $(PIPE)/6_final.png doc/images/srh_pipe_route.png

pipe-gds: pipe-final
	$(STAMP) $(PIPE)/6_final_gds.stamp --output $(PIPE)/6_final.gds \
		--input $(PIPE)/6_final.def --input flow/srh_pipe/gds.py \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-gds-steps

pipe-gds-steps:
	$$PYTHON_EXE flow/srh_pipe/gds.py $(PIPE)/6_final.def $(PIPE)/6_final.gds \
		> $(PIPE)/logs/6_final_gds.log 2>&1 || { tail $(PIPE)/logs/6_final_gds.log; exit 1; }
	tail -2 $(PIPE)/logs/6_final_gds.log

PIPE_VIEWS = $(PIPE)/views/srh_pipe.lef $(PIPE)/views/srh_pipe.v \
	$(addprefix $(PIPE)/views/srh_pipe_,SS.lib TT.lib FF.lib SS.spef TT.spef FF.spef func.sdc shift.sdc)

pipe-views: pipe-final
	$(STAMP) $(PIPE)/views.stamp $(addprefix --output ,$(PIPE_VIEWS)) \
		--input $(PIPE)/6_final.odb --input $(PIPE)/6_final.v \
		$(addprefix --input ,$(PIPE_SDC) constraints/srh_pipe_views.sdc $(PIPE_CORNERS)) \
		--input flow/srh_pipe/views.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-views-steps

pipe-views-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/views
	PIPE_VIEW=lef $(OPENROAD) -log $(PIPE)/logs/views_lef.log flow/srh_pipe/views.tcl
	for corner in SS TT FF; do \
		for step in report model; do \
			PIPE_VIEW=$$corner PIPE_STEP=$$step \
				$(OPENROAD) -log $(PIPE)/logs/views_$${corner}_$$step.log flow/srh_pipe/views.tcl || exit 1; \
		done; \
	done
	cp $(PIPE)/6_final.v $(PIPE)/views/srh_pipe.v
	cp constraints/srh_pipe_func.sdc $(PIPE)/views/srh_pipe_func.sdc
	cp constraints/srh_pipe_shift.sdc $(PIPE)/views/srh_pipe_shift.sdc

# Whole sign-off of the pipe, several hours
pipe-signoff: pipe-gds
	signoff run signoff/srh_pipe.toml -j $(THREADS) --out build/signoff/srh_pipe

# srh_slice
include flow/srh_slice/top.mk

# Hand-off views of the slice: the top's abstract, timing models and SPEF a
# corner, the netlist with the pipe's, the GDS with the pipes inside and the SDCs
HANDOFF = build/srh_slice/handoff
HANDOFF_VIEWS = $(HANDOFF)/srh_slice.lef $(HANDOFF)/srh_slice.v $(HANDOFF)/srh_slice.gds \
	$(addprefix $(HANDOFF)/srh_slice_,SS.lib TT.lib FF.lib SS.spef TT.spef FF.spef func.sdc shift.sdc) \
	$(addprefix $(HANDOFF)/srh_pipe_,SS.spef TT.spef FF.spef)

.PHONY: slice-views slice-views-steps
slice-views: top-gds pipe-views
	$(STAMP) $(HANDOFF).stamp $(addprefix --output ,$(HANDOFF_VIEWS)) \
		--input build/srh_slice/6_final.odb --input build/srh_slice/6_final.v \
		--input build/srh_slice/6_final.gds --input $(PIPE)/views/srh_pipe.v \
		$(addprefix --input $(PIPE)/views/srh_pipe_,SS.spef TT.spef FF.spef) \
		--input constraints/srh_slice_func.sdc --input constraints/srh_slice_shift.sdc \
		--input flow/srh_slice/handoff.tcl --input flow/srh_slice/settings.tcl \
		--input flow/srh_slice/init.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory slice-views-steps

slice-views-steps:
	@mkdir -p $(HANDOFF) build/srh_slice/logs
	SLICE_VIEW=lef $(TOP_OPENROAD) -log build/srh_slice/logs/handoff_lef.log flow/srh_slice/handoff.tcl
	for corner in SS TT FF; do \
		SLICE_VIEW=$$corner $(TOP_OPENROAD) -log build/srh_slice/logs/handoff_$$corner.log \
			flow/srh_slice/handoff.tcl || exit 1; \
		cp $(PIPE)/views/srh_pipe_$$corner.spef $(HANDOFF)/srh_pipe_$$corner.spef; \
	done
	cat build/srh_slice/6_final.v $(PIPE)/views/srh_pipe.v > $(HANDOFF)/srh_slice.v
	cp build/srh_slice/6_final.gds $(HANDOFF)/srh_slice.gds
	cp constraints/srh_slice_func.sdc $(HANDOFF)/srh_slice_func.sdc
	cp constraints/srh_slice_shift.sdc $(HANDOFF)/srh_slice_shift.sdc

# The project's own checks beside the sign-off command
-include flow/checks.mk
include flow/kit.mk
include flow/eco/eco.mk

# Every level to GDS, the sign-off command at each level and the own checks, several hours
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh
