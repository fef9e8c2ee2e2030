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

.PHONY: pipe-synth pipe-floorplan pipe-place pipe-check pipe-cts pipe-route pipe-final pipe-gds
.PHONY: pipe-views pipe-signoff
.PHONY: pipe-synth-steps pipe-floorplan-steps pipe-place-steps pipe-cts-steps pipe-route-steps
.PHONY: pipe-final-steps pipe-gds-steps pipe-views-steps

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
		--input flow/srh_pipe/place.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-place-steps

pipe-place-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports doc/images
	$(OPENROAD) -log $(PIPE)/logs/3_1_place_gp.log flow/srh_pipe/place_global.tcl
	$(OPENROAD) -log $(PIPE)/logs/3_place.log flow/srh_pipe/place.tcl
	convert $(PIPE)/3_place.png -colors 16 PNG8:doc/images/srh_pipe_place.png \
		|| cp $(PIPE)/3_place.png doc/images/srh_pipe_place.png

pipe-check: pipe-place
	python3 scripts/check_floorplan.py $(PIPE)/3_place.odb

# srh_slice
include flow/srh_slice/top.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

pipe-cts: pipe-place
	$(STAMP) $(PIPE)/4_cts.stamp --output $(PIPE)/4_cts.odb \
		--input $(PIPE)/3_place.odb $(addprefix --input ,$(PIPE_SDC) $(PIPE_CORNERS)) \
		--input flow/srh_pipe/cts.tcl --input flow/srh_pipe/sram_clock.tcl \
		--value '$(FLOW_HOME)' -- $(MAKE) --no-print-directory pipe-cts-steps

pipe-cts-steps:
	@mkdir -p $(PIPE)/logs $(PIPE)/reports
	$(OPENROAD) -log $(PIPE)/logs/4_cts.log flow/srh_pipe/cts.tcl
