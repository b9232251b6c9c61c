SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

YOSYS := yosys
# open.tcl sets the thread count from THREADS (4 unless given). Routing is
# pinned at 8, since the router's result depends on its thread count.
OPENROAD := openroad -exit -no_init
ROUTE_THREADS := 8
KIT := $(FLOW_HOME)/platforms/asap7
SIGNOFF := signoff

TILE := build/ccu_tile
TOP := build/kratie_ccu

rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
TILE_RTL := $(call rtl_of,ccu_tile)
TOP_RTL := $(call rtl_of,kratie_ccu)

LIB := flow/lib/platform.tcl
OPEN := $(LIB) flow/lib/open.tcl
TILE_SDC := constraints/ccu_tile/ccu_tile.sdc
TOP_SDC := constraints/kratie_ccu/kratie_ccu.sdc

# A stage reruns when the hash of its inputs' names and contents differs
# from the one in its stamp, whatever the files' dates.
# $(call stage,STAMP,INPUTS,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@sum=$$({ echo $(2); cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1); echo "$(1): running"; \
	  $(3) && echo $$sum > $(1); \
	fi
endef

.PHONY: model-check model-sharing tile-entries all libs synth-tile floorplan-tile place-tile abstract-tile clock-tile \
	route-tile groute-tile droute-tile eco-route-tile finish-tile abstract-top handoff eco-route-top route-fix-top groute-top droute-top finish-top route-top \
	synth-top floorplan-top place-top clock-top images regfile-picture early early-tile early-top check-floorplan \
	scan-chains-tile scan-chains-top ci ci-tile ci-top clean FORCE

all: place-tile place-top

# Liberty, unpacked once for ABC
LIB_FILES := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF, \
	$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2*.lib*)))

libs: FORCE
	$(call stage,build/flow_lib/libs.stamp,$(LIB_FILES),\
	  for file in $(LIB_FILES); do \
	    name=$$(basename $$file .gz); \
	    if [[ $$file == *.gz ]]; then gzip -dc $$file > build/flow_lib/$$name; else cp $$file build/flow_lib/$$name; fi; \
	  done)

KIT_LEF := $(KIT)/lef
CELL_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

# tile
synth-tile: libs
	$(call stage,$(TILE)/synth.stamp,build/flow_lib/libs.stamp $(TILE_RTL) $(LIB) flow/lib/synth.tcl flow/ccu_tile/setup.tcl,\
	  LEVEL=ccu_tile RTL_FILES="$(TILE_RTL)" $(YOSYS) -q -l $(TILE)/synth.log -c flow/lib/synth.tcl)

floorplan-tile: synth-tile
	$(call stage,$(TILE)/floorplan.stamp,$(TILE)/synth.stamp $(OPEN) flow/lib/scan.tcl flow/lib/pins.tcl flow/ccu_tile/setup.tcl flow/ccu_tile/floorplan.tcl $(TILE_SDC),\
	  LEVEL=ccu_tile $(OPENROAD) flow/ccu_tile/floorplan.tcl > $(TILE)/floorplan.log 2>&1)

place-tile: floorplan-tile
	$(call stage,$(TILE)/place.stamp,$(TILE)/floorplan.stamp $(OPEN) flow/ccu_tile/setup.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/global_place.tcl flow/lib/place.tcl $(TILE_SDC),\
	  LEVEL=ccu_tile $(OPENROAD) flow/lib/global_place.tcl > $(TILE)/global_place.log 2>&1 && \
	  LEVEL=ccu_tile $(OPENROAD) flow/lib/place.tcl > $(TILE)/place.log 2>&1)

clock-tile: place-tile
	$(call stage,$(TILE)/clock.stamp,$(TILE)/place.stamp $(OPEN) flow/lib/scan.tcl flow/lib/report.tcl flow/ccu_tile/clock.tcl flow/ccu_tile/eco.tcl $(TILE_SDC),\
	  LEVEL=ccu_tile $(OPENROAD) flow/ccu_tile/clock.tcl > $(TILE)/clock.log 2>&1 && \
	  LEVEL=ccu_tile $(OPENROAD) flow/ccu_tile/eco.tcl > $(TILE)/eco.log 2>&1)

route-tile: groute-tile droute-tile

groute-tile: clock-tile
	$(call stage,$(TILE)/groute.stamp,$(TILE)/clock.stamp $(OPEN) flow/lib/report.tcl flow/lib/global_route.tcl $(TILE_SDC),\
	  LEVEL=ccu_tile THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/global_route.tcl > $(TILE)/global_route.log 2>&1)

droute-tile: groute-tile
	$(call stage,$(TILE)/droute.stamp,$(TILE)/groute.stamp $(OPEN) flow/lib/detail_route.tcl,\
	  LEVEL=ccu_tile THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/detail_route.tcl > $(TILE)/detail_route.log 2>&1)

# hold repair on the routed, extracted database
eco-route-tile: droute-tile
	$(call stage,$(TILE)/route_eco.stamp,$(TILE)/droute.stamp $(OPEN) flow/lib/report.tcl flow/lib/extract.tcl flow/lib/route_eco.tcl $(TILE_SDC),\
	  LEVEL=ccu_tile STAGE=route $(OPENROAD) flow/lib/extract.tcl > $(TILE)/extract_route.log 2>&1 && \
	  LEVEL=ccu_tile THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/route_eco.tcl > $(TILE)/route_eco.log 2>&1)

# the nets of any marker left by the ECO's router, routed again
route-clean-tile: eco-route-tile
	$(call stage,$(TILE)/route_clean.stamp,$(TILE)/route_eco.stamp $(OPEN) flow/lib/report.tcl flow/lib/extract.tcl flow/lib/route_clean.tcl $(TILE_SDC),\
	  LEVEL=ccu_tile STAGE=route_eco $(OPENROAD) flow/lib/extract.tcl > $(TILE)/extract_route_eco.log 2>&1 && \
	  LEVEL=ccu_tile THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/route_clean.tcl > $(TILE)/route_clean.log 2>&1)

finish-tile: route-clean-tile
	$(call stage,$(TILE)/finish.stamp,$(TILE)/route_clean.stamp $(OPEN) flow/lib/report.tcl flow/lib/finish.tcl flow/lib/gds.py $(TILE_SDC),\
	  LEVEL=ccu_tile $(OPENROAD) flow/lib/finish.tcl > $(TILE)/finish.log 2>&1 && \
	  klayout -zz -r flow/lib/gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd def_file=$(TILE)/final.def -rd top=ccu_tile \
	    -rd lefs="$(CELL_LEFS)" -rd streams="$(CELL_GDS)" -rd empty= -rd result=$(TILE)/final.gds > $(TILE)/gds.log 2>&1)

# Timing views of the routed tile, one corner to a session: with several
# corners loaded, the fast view took the slow clock-to-output.
abstract-tile: finish-tile
	$(call stage,$(TILE)/abstract.stamp,$(TILE)/finish.stamp $(OPEN) flow/lib/abstract.tcl $(TILE_SDC),\
	  for corner in slow typical fast; do \
	    CORNER=$$corner LEVEL=ccu_tile $(OPENROAD) flow/lib/abstract.tcl > $(TILE)/abstract_$$corner.log 2>&1 || exit 1; \
	  done)

# top
synth-top: libs
	$(call stage,$(TOP)/synth.stamp,build/flow_lib/libs.stamp $(TOP_RTL) $(LIB) flow/lib/synth.tcl flow/kratie_ccu/setup.tcl,\
	  LEVEL=kratie_ccu RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(TOP)/synth.log -c flow/lib/synth.tcl)

# The top reads the tile's views, not its layout, so new fill or a new GDS
# of the tile leaves the top's stages alone while the views are unchanged.
TILE_VIEWS := $(foreach corner,slow typical fast,$(TILE)/views/ccu_tile_$(corner).lib) $(TILE)/views/ccu_tile.lef

floorplan-top: synth-top abstract-tile
	$(call stage,$(TOP)/floorplan.stamp,$(TOP)/synth.stamp $(TILE_VIEWS) $(OPEN) flow/lib/scan.tcl flow/lib/pins.tcl flow/kratie_ccu/setup.tcl flow/kratie_ccu/floorplan.tcl $(TOP_SDC),\
	  LEVEL=kratie_ccu $(OPENROAD) flow/kratie_ccu/floorplan.tcl > $(TOP)/floorplan.log 2>&1)

place-top: floorplan-top
	$(call stage,$(TOP)/place.stamp,$(TOP)/floorplan.stamp $(OPEN) flow/kratie_ccu/setup.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/global_place.tcl flow/lib/place.tcl $(TOP_SDC),\
	  LEVEL=kratie_ccu $(OPENROAD) flow/lib/global_place.tcl > $(TOP)/global_place.log 2>&1 && \
	  LEVEL=kratie_ccu $(OPENROAD) flow/lib/place.tcl > $(TOP)/place.log 2>&1)

clock-top: place-top
	$(call stage,$(TOP)/clock.stamp,$(TOP)/place.stamp $(OPEN) flow/lib/scan.tcl flow/lib/report.tcl flow/kratie_ccu/clock.tcl flow/kratie_ccu/eco.tcl $(TOP_SDC),\
	  LEVEL=kratie_ccu $(OPENROAD) flow/kratie_ccu/clock.tcl > $(TOP)/clock.log 2>&1 && \
	  LEVEL=kratie_ccu $(OPENROAD) flow/kratie_ccu/eco.tcl > $(TOP)/eco.log 2>&1)

groute-top: clock-top
	$(call stage,$(TOP)/groute.stamp,$(TOP)/clock.stamp $(OPEN) flow/lib/report.tcl flow/lib/global_route.tcl $(TOP_SDC),\
	  LEVEL=kratie_ccu THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/global_route.tcl > $(TOP)/global_route.log 2>&1)

droute-top: groute-top
	$(call stage,$(TOP)/droute.stamp,$(TOP)/groute.stamp $(OPEN) flow/lib/detail_route.tcl,\
	  LEVEL=kratie_ccu THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/detail_route.tcl > $(TOP)/detail_route.log 2>&1)

# The fakeram macros have no layout in the kit, so their cells stay empty.
# hold repair on the routed, extracted database
eco-route-top: droute-top
	$(call stage,$(TOP)/route_eco.stamp,$(TOP)/droute.stamp $(OPEN) flow/lib/report.tcl flow/lib/extract.tcl flow/lib/route_eco.tcl flow/kratie_ccu/clock_eco.tcl $(TOP_SDC),\
	  LEVEL=kratie_ccu STAGE=route $(OPENROAD) flow/lib/extract.tcl > $(TOP)/extract_route.log 2>&1 && \
	  LEVEL=kratie_ccu THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/route_eco.tcl > $(TOP)/route_eco.log 2>&1)

# the nets of any marker left by the ECO's router, routed again
route-clean-top: eco-route-top
	$(call stage,$(TOP)/route_clean.stamp,$(TOP)/route_eco.stamp $(OPEN) flow/lib/report.tcl flow/lib/extract.tcl flow/lib/route_clean.tcl flow/kratie_ccu/clock_eco.tcl $(TOP_SDC),\
	  LEVEL=kratie_ccu STAGE=route_eco $(OPENROAD) flow/lib/extract.tcl > $(TOP)/extract_route_eco.log 2>&1 && \
	  LEVEL=kratie_ccu THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/lib/route_clean.tcl > $(TOP)/route_clean.log 2>&1)

# the last misses of slew and hold on the clean-up's extracted wires, in
# up to three rounds: a round that adds no cell ends them, and each round
# after the first reads the wires of the one before it
route-fix-top: route-clean-top
	$(call stage,$(TOP)/route_fix.stamp,$(TOP)/route_clean.stamp $(OPEN) flow/lib/report.tcl flow/lib/extract.tcl flow/lib/route_fix.tcl $(TOP_SDC),\
	  LEVEL=kratie_ccu STAGE=route_clean $(OPENROAD) flow/lib/extract.tcl > $(TOP)/extract_route_clean.log 2>&1 && \
	  rm -f $(TOP)/route_fix.log $(TOP)/route_fix.odb $(TOP)/route_fix_*.odb $(TOP)/route_fix_*.count && \
	  from=route_clean && \
	  for round in 1 2 3; do \
	    LEVEL=kratie_ccu FIX_FROM=$$from FIX_TO=route_fix_$$round THREADS=$(ROUTE_THREADS) \
	      $(OPENROAD) flow/lib/route_fix.tcl >> $(TOP)/route_fix.log 2>&1 || exit 1; \
	    from=route_fix_$$round; \
	    [ "$$(cat $(TOP)/route_fix_$$round.count)" != 0 ] || break; \
	    [ $$round = 3 ] || LEVEL=kratie_ccu STAGE=route_fix_$$round $(OPENROAD) flow/lib/extract.tcl \
	      > $(TOP)/extract_route_fix_$$round.log 2>&1 || exit 1; \
	  done && cp $(TOP)/$$from.odb $(TOP)/route_fix.odb)

finish-top: route-fix-top finish-tile
	$(call stage,$(TOP)/finish.stamp,$(TOP)/route_fix.stamp $(TILE)/finish.stamp $(OPEN) flow/lib/report.tcl flow/lib/finish.tcl flow/lib/gds.py $(TOP_SDC),\
	  LEVEL=kratie_ccu $(OPENROAD) flow/lib/finish.tcl > $(TOP)/finish.log 2>&1 && \
	  klayout -zz -r flow/lib/gds.py -rd tech=$(KIT)/KLayout/asap7.lyt -rd def_file=$(TOP)/final.def -rd top=kratie_ccu \
	    -rd lefs="$(TOP_LEFS)" -rd streams="$(CELL_GDS) $(TILE)/final.gds" -rd empty='fakeram_.*' -rd result=$(TOP)/final.gds > $(TOP)/gds.log 2>&1)

route-top: groute-top droute-top

# Timing views of the routed top, one corner to a session, as for the tile
abstract-top: finish-top
	$(call stage,$(TOP)/abstract.stamp,$(TOP)/finish.stamp $(OPEN) flow/lib/abstract.tcl $(TOP_SDC),\
	  for corner in slow typical fast; do \
	    CORNER=$$corner LEVEL=kratie_ccu $(OPENROAD) flow/lib/abstract.tcl > $(TOP)/abstract_$$corner.log 2>&1 || exit 1; \
	  done)

# hand-off: GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode
HANDOFF_SDC = $(call stage,build/$(1)/handoff_sdc.stamp,build/$(1)/finish.stamp $(OPEN) flow/lib/handoff_sdc.tcl constraints/$(1)/$(1).sdc,\
	  for mode in func shift; do \
	    SIGNOFF_MODE=$$mode LEVEL=$(1) $(OPENROAD) flow/lib/handoff_sdc.tcl > build/$(1)/handoff_sdc_$$mode.log 2>&1 || exit 1; \
	  done)

# Scan chains of each routed level for test pattern generation, traced
# through repeaters and written to its views as a DEF SCANCHAINS section
# (LEVEL_scan.def) and a table (LEVEL_scan_chains.txt). The top's chains 0
# to 31 pass through the tiles, whose chain lengths come from the tile's
# table, so that table is an input of the top's stage.
SCAN_CHAINS = $(call stage,build/$(1)/scan_chains.stamp,build/$(1)/finish.stamp flow/lib/scan_chains.tcl flow/lib/scan_trace.tcl $(2),\
	  LEVEL=$(1) $(OPENROAD) flow/lib/scan_chains.tcl 2>&1 | tee build/$(1)/scan_chains.log | grep -E '^(PASS|FAIL)')

scan-chains-tile: finish-tile
	$(call SCAN_CHAINS,ccu_tile)

scan-chains-top: finish-top scan-chains-tile
	$(call SCAN_CHAINS,kratie_ccu,$(TILE)/views/ccu_tile_scan_chains.txt)

# Each level's views, GDS and SPEF, and beside them the register-file
# report and the own checks' result lines from build/checks. A file that is
# missing or empty stops it.
HANDOFF_FILES = final.gds final.spef views/$(1).v views/$(1).lef \
	$(foreach corner,slow typical fast,views/$(1)_$(corner).lib) $(foreach mode,func shift,views/$(1)_$(mode).sdc) \
	views/$(1)_scan.def views/$(1)_scan_chains.txt
OWN_CHECK_LOGS := scan_shift_tile scan_shift_top reset_rtl reset_netlist flat_timing_slow flat_timing_typical flat_timing_fast ir_sum regfile_report \
	vt_mix_ccu_tile vt_mix_kratie_ccu check_floorplan_ccu_tile check_floorplan_kratie_ccu

handoff: abstract-tile abstract-top scan-chains-tile scan-chains-top
	$(call HANDOFF_SDC,ccu_tile)
	$(call HANDOFF_SDC,kratie_ccu)
	rm -rf build/handoff
	for level in ccu_tile kratie_ccu; do \
	  mkdir -p build/handoff/$$level && \
	  for file in $(call HANDOFF_FILES,$${level}); do \
	    test -s build/$$level/$$file || { echo "handoff: build/$$level/$$file is missing or empty"; exit 1; }; \
	    cp build/$$level/$$file build/handoff/$$level/ || exit 1; \
	  done; \
	done
	for file in regfile_report.log regfile_cells.txt; do \
	  test -s build/checks/$$file || { echo "handoff: build/checks/$$file is missing or empty"; exit 1; }; \
	  cp build/checks/$$file build/handoff/ || exit 1; \
	done
	for check in $(OWN_CHECK_LOGS); do \
	  line=$$(grep -E '^(PASS|FAIL)' build/checks/$$check.log 2>/dev/null | tail -1); \
	  test -n "$$line" || { echo "handoff: no result line in build/checks/$$check.log"; exit 1; }; \
	  echo "$$line" >> build/handoff/own_checks.txt; \
	done
	@echo "handoff: build/handoff written"

# pictures
TOP_LEFS := $(CELL_LEFS) $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(abspath $(TILE)/views/ccu_tile.lef)

images:
	klayout -zz -r flow/lib/image.py -rd layout=$(TILE)/place.def -rd lefs="$(CELL_LEFS)" -rd picture=$(TILE)/place.png
	klayout -zz -r flow/lib/image.py -rd layout=$(TOP)/place.def -rd lefs="$(TOP_LEFS)" -rd picture=$(TOP)/place.png

# Register file and plane lanes on the tile's global route congestion
regfile-picture: regfile-report
	$(OPENROAD) -threads 2 scripts/regfile_picture.tcl 2>&1 | tee build/checks/regfile_picture.log | tail -6
	klayout -zz -r scripts/regfile_picture.py -rd shapes=build/checks/regfile_picture.txt -rd picture=build/checks/regfile.png

# checks
# CI does not place the top, so its early run reads the netlist unless
# told otherwise (TOP_EARLY=build/kratie_ccu/place.odb).
TOP_EARLY := $(TOP)/synth.v
EARLY_JOBS := $(shell nproc)
early: early-tile early-top

early-tile: place-tile
	$(SIGNOFF) run signoff/ccu_tile.toml -j $(EARLY_JOBS) --early $(TILE)/place.odb

early-top: synth-top
	$(SIGNOFF) run signoff/kratie_ccu.toml -j $(EARLY_JOBS) --early $(TOP_EARLY)

# The top's database comes from place-top, which CI leaves out.
CHECK_LEVELS := ccu_tile kratie_ccu
check-floorplan: place-tile
	@mkdir -p build/checks
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/checks/check_floorplan_$$level.log | grep -E '^(ok|FAIL|PASS)' || status=1; \
	done; \
	exit $$status

# CI runs the model check, both levels' bench checks and the tile flow side
# by side. The two signoff runs share the cores, most of them for the top's
# mutants, and the flow keeps its own four threads. Every step runs (-k),
# and make fails if any one failed.
CORES := $(shell nproc)
CI_TILE_JOBS := $(shell echo $$(( $(CORES) >= 10 ? $(CORES) / 5 : 1 )))
CI_TOP_JOBS := $(shell echo $$(( $(CORES) > $(CI_TILE_JOBS) ? $(CORES) - $(CI_TILE_JOBS) : 1 )))

ci:
	$(MAKE) --no-print-directory -k -j 6 -O CHECK_LEVELS=ccu_tile EARLY_JOBS=2 \
	  model-check ci-tile ci-top early-tile early-top check-floorplan

ci-tile:
	$(SIGNOFF) run signoff/ccu_tile.toml -j $(CI_TILE_JOBS) --only lock,design,bench,mutants,coverage --out build/ci/tile

ci-top:
	$(SIGNOFF) run signoff/kratie_ccu.toml -j $(CI_TOP_JOBS) --only lock,design,bench,mutants,coverage --out build/ci/top

# The project's own checks beside the signoff command. Each prints one PASS
# or FAIL line and exits non-zero on a miss.
.PHONY: own-checks scan-shift reset-check flat-timing ir-sum regfile-report vt-mix views-top signoff
scan-shift:
	mkdir -p build/checks
	scripts/scan_shift.sh ccu_tile 2>&1 | tee build/checks/scan_shift_tile.log | tail -1
	scripts/scan_shift.sh kratie_ccu 2>&1 | tee build/checks/scan_shift_top.log | tail -1

reset-check:
	mkdir -p build/checks
	scripts/reset_check.sh rtl 2>&1 | tee build/checks/reset_rtl.log | tail -1
	scripts/reset_check.sh netlist 2>&1 | tee build/checks/reset_netlist.log | tail -1

# One session a corner, side by side.
flat-timing:
	mkdir -p build/checks
	for corner in slow typical fast; do \
	  FLAT_CORNER=$$corner sta -no_init -exit -threads 4 scripts/flat_timing.tcl > build/checks/flat_timing_$$corner.log 2>&1 & \
	done; \
	status=0; \
	for job in 1 2 3; do wait -n || status=1; done; \
	grep -h -E '^(PASS|FAIL)' $(foreach corner,slow typical fast,build/checks/flat_timing_$(corner).log); \
	exit $$status

ir-sum:
	mkdir -p build/checks
	python3 scripts/ir_sum.py 2>&1 | tee build/checks/ir_sum.log | tail -1

regfile-report:
	mkdir -p build/checks
	$(OPENROAD) -threads 2 scripts/regfile_report.tcl 2>&1 | tee build/checks/regfile_report.log | grep -E '^(PASS|FAIL)'

vt-mix:
	mkdir -p build/checks
	status=0; \
	for level in ccu_tile kratie_ccu; do \
	  LEVEL=$$level $(OPENROAD) -threads 2 scripts/vt_mix.tcl 2>&1 | tee build/checks/vt_mix_$$level.log | grep -E '^(PASS|FAIL)' || status=1; \
	done; \
	exit $$status

# Clock insertion, clock buffers and hold buffers of each routed level at
# SS, with the hold buffers of each stage from its log. Not a sign-off check.
# FIGURES_STAGE=eco or global_route judges the levels before detailed
# routing, on estimated wires.
.PHONY: clock-figures
clock-figures:
	mkdir -p build/checks
	stage=$(or $(FIGURES_STAGE),final); \
	status=0; \
	for level in ccu_tile kratie_ccu; do \
	  log=build/checks/clock_figures_$$level.log; \
	  if [ "$$stage" != final ]; then log=build/checks/clock_figures_$${level}_$$stage.log; fi; \
	  LEVEL=$$level FIGURES_STAGE=$$stage $(OPENROAD) -threads 2 scripts/clock_figures.tcl 2>&1 | tee $$log | grep -E '^(PASS|FAIL)' || status=1; \
	done; \
	exit $$status

# Every own check runs, and the target fails if any one failed.
own-checks:
	status=0; \
	for check in scan-shift reset-check flat-timing ir-sum regfile-report vt-mix check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Rebuild both levels to GDS, sign off each and run the own checks. The
# tile's sign-off runs beside the top's flow; the top's needs the tile's
# report, and runs alone, since it takes about 21 GB. SIGNOFF_FLAGS can add
# --record.
SIGNOFF_FLAGS :=
.PHONY: signoff-tile signoff-top
signoff-tile: abstract-tile
	$(SIGNOFF) run signoff/ccu_tile.toml $(SIGNOFF_FLAGS)

signoff-top: finish-top
	$(SIGNOFF) run signoff/kratie_ccu.toml $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) --no-print-directory -j2 signoff-tile finish-top; \
	first=$$?; \
	$(MAKE) --no-print-directory signoff-top; \
	top=$$?; \
	$(MAKE) --no-print-directory own-checks; \
	checks=$$?; \
	test $$first -eq 0 -a $$top -eq 0 -a $$checks -eq 0

clean:
	rm -rf $(TILE) $(TOP)

# model
model-check:
	python3 -m unittest discover -s model -p "test_*.py"
	python3 model/ccu_occupancy.py

# The sharing search with two instances takes about two minutes, so it stays out of CI.
model-sharing:
	python3 model/ccu_occupancy.py --sharing


# Tile bench across the accepted entry range: the four full trees, then a
# stream of twelve whose roots arrive a fixed number of slots apart
# (STREAM_SPACINGS, 0 for all at once). The simulator exits with 0 whatever
# the bench finds, so each run is judged by its BENCH PASS line, and every run
# goes before the target fails.
ENTRIES_BENCH := tb/cells/ICGx1_ASAP7_75t_L.v tb/ccu_tile_env.sv tb/ccu_tile_entries_tb.sv
STREAM_SPACINGS := 0 600 790
tile-entries:
	mkdir -p build/tb_entries
	status=0; \
	for entries in 24 32 40; do \
	  verilator --binary --timing -Wno-fatal -j 4 --top-module ccu_tile_entries_tb -GENTRIES=$$entries \
	    -Mdir build/tb_entries/$$entries -y rtl $(ENTRIES_BENCH) > build/tb_entries_$$entries.log 2>&1 || exit 1; \
	  for run in r1_full_trees $(foreach spacing,$(STREAM_SPACINGS),r1_tree_stream:$(spacing)); do \
	    test=$${run%%:*}; \
	    args=+test=$$test; \
	    name=$$test; \
	    if [ $$test != $$run ]; then args="$$args +root_spacing=$${run#*:}"; name=$${test}_$${run#*:}; fi; \
	    log=build/tb_entries/$${name}_$$entries.log; \
	    build/tb_entries/$$entries/Vccu_tile_entries_tb $$args > $$log 2>&1; \
	    grep -E '^(FIGURE (tile_node_tests_per_kcycle|lost_slots)|BENCH (PASS|FAIL)$$)' $$log | sed "s/^/$$entries entries, $$name: /"; \
	    grep -qx 'BENCH PASS' $$log || { echo "$$entries entries, $$name: FAIL, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status
