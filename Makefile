# ==============================================================================
# PHYSICAL FLOW
# ==============================================================================
# Each stage reruns when the content of its inputs changes: scripts/stage.py keeps
# a hash of them beside the output. Outputs go to build/narooma_vnf, or to
# build/narooma_vnf_lanes3 for the three-lane trial synthesis (LANES=3).

LANES        ?= 2
RTL_FILELIST ?= rtl/files.f
OUTLINE      ?= flow/outline.tcl
BUILD        ?= build/narooma_vnf$(if $(filter-out 2,$(LANES)),_lanes$(LANES))

# Release 1.2's ECO (the end of this file) builds in its own folder from a
# patched copy of the sources. The own checks, the reports and the hand-off
# read its layout; FINAL_BUILD=build/narooma_vnf points them at release 1.1's.
ECO_SOURCE   := build/eco/source
ECO_BUILD    := build/narooma_vnf_eco
FINAL_BUILD  ?= $(ECO_BUILD)
export FLOW_HOME ?= /opt/orfs/flow

SDC      := flow/constraints/narooma_vnf.sdc
STAGE    := python3 scripts/stage.py
OPENROAD := openroad -no_init -threads 8 -exit
FLOW_ENV := BUILD=$(BUILD) OUTLINE=$(OUTLINE) SDC=$(SDC) LANES=$(LANES)
COMMON   := flow/scripts/platform.tcl $(OUTLINE)

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(BUILD))/orfs FLOW_VARIANT=base NUM_CORES=8 \
  LANES=$(LANES) RTL_FILELIST=$(RTL_FILELIST) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/narooma_vnf/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/narooma_vnf/base

.PHONY: synth outline floorplan slices global-place place ci-flow check-floorplan utilization

synth:
	$(STAGE) --name 1_synth --output $(BUILD)/1_synth.v --filelists $(RTL_FILELIST) \
	  --inputs flow/config.mk scripts/synth_report.py --env LANES -- sh -c '\
	  $(ORFS) clean_synth >/dev/null && $(ORFS) synth && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	  python3 scripts/synth_report.py $(ORFS_REPORTS)/synth_stat.txt > $(BUILD)/1_synth.rpt'
	@cat $(BUILD)/1_synth.rpt

# Sizes the outline from the scan-swapped netlist. Run once at RTL freeze; the
# written file is committed and the outline stays fixed after that.
outline: synth
	$(FLOW_ENV) WRITE_OUTLINE=$(OUTLINE) $(OPENROAD) scripts/utilization.tcl

floorplan: synth
	$(STAGE) --name 2_floorplan --output $(BUILD)/2_floorplan.odb \
	  --inputs $(BUILD)/1_synth.v $(COMMON) flow/scripts/floorplan.tcl flow/scripts/scan.tcl \
	  flow/scripts/pins.tcl flow/scripts/macros.tcl scripts/measure.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/floorplan.tcl
	$(STAGE) --name 3_pdn --output $(BUILD)/3_pdn.odb \
	  --inputs $(BUILD)/2_floorplan.odb $(COMMON) flow/scripts/pdn.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/pdn.tcl

slices: floorplan
	$(STAGE) --name 4_slices --output $(BUILD)/4_slices.odb \
	  --inputs $(BUILD)/3_pdn.odb $(COMMON) flow/scripts/slices.tcl flow/scripts/slice_report.tcl \
	  flow/scripts/macros.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/slices.tcl

global-place: slices
	$(STAGE) --name 5_global_place --output $(BUILD)/5_global_place.odb \
	  --inputs $(BUILD)/4_slices.odb $(COMMON) $(SDC) flow/scripts/global_place.tcl flow/scripts/checks.tcl \
	  flow/scripts/pins.tcl flow/scripts/scan.tcl flow/scripts/slice_report.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/global_place.tcl

place: global-place
	$(STAGE) --name 6_place --output $(BUILD)/6_place.odb \
	  --inputs $(BUILD)/5_global_place.odb $(COMMON) $(SDC) flow/scripts/place.tcl flow/scripts/checks.tcl \
	  flow/scripts/slice_report.tcl scripts/measure.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/place.tcl

# Clock tree, global route and detailed route, then the final database, its DEF,
# netlist and SPEF, the per-corner timing and the GDS. Each stage repairs with
# the slow and fast corners loaded and reports in build/narooma_vnf/N_STAGE.rpt.
BACKEND  := $(COMMON) flow/scripts/checks.tcl flow/scripts/slice_report.tcl scripts/measure.tcl
REPAIR   := flow/scripts/timing_report.tcl flow/scripts/repair.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: cts global-route route eco final gds gds-only handoff handoff-check bump-sources

cts: place
	$(STAGE) --name 7_cts --output $(BUILD)/7_cts.odb \
	  --inputs $(BUILD)/6_place.odb $(BACKEND) $(REPAIR) $(SDC) flow/scripts/cts.tcl flow/scripts/scan.tcl \
	  flow/scripts/scan_order.tcl flow/scripts/balance.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/cts.tcl

global-route: cts
	$(STAGE) --name 8_grt --output $(BUILD)/8_grt.odb \
	  --inputs $(BUILD)/7_cts.odb $(BACKEND) $(REPAIR) $(SDC) flow/scripts/grt.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/grt.tcl

route: global-route
	$(STAGE) --name 9_route --output $(BUILD)/9_route.odb \
	  --inputs $(BUILD)/8_grt.odb $(BACKEND) flow/scripts/route.tcl \
	  -- env $(FLOW_ENV) $(OPENROAD) flow/scripts/route.tcl

# The last violations are repaired on the routed database, on its own
# extraction, by threshold flavour alone: clock skew, slew and hold, with no
# cell, place or wire changed
eco: route
	$(STAGE) --name 10_eco --output $(BUILD)/10_eco.odb \
	  --inputs $(BUILD)/9_route.odb $(BACKEND) $(SDC) flow/scripts/eco.tcl flow/scripts/eco_check.tcl flow/scripts/vt_swap.tcl \
	  flow/scripts/extract.tcl flow/scripts/timing_report.tcl flow/scripts/balance.tcl flow/scripts/tree_trim.tcl \
	  flow/scripts/clock_trim.tcl flow/scripts/repair.tcl \
	  -- sh -c 'env $(FLOW_ENV) DB=$(BUILD)/9_route.odb SPEF=$(BUILD)/10_eco_start.spef $(OPENROAD) flow/scripts/extract.tcl && \
	  env $(FLOW_ENV) $(OPENROAD) flow/scripts/clock_trim.tcl && \
	  env $(FLOW_ENV) $(OPENROAD) flow/scripts/eco.tcl && \
	  env $(FLOW_ENV) $(OPENROAD) flow/scripts/eco_check.tcl'

# The final database under the name sign-off reads, then timing at each corner
# from its SPEF, one corner a session
final: eco
	$(STAGE) --name 6_final --output $(BUILD)/6_final.odb \
	  --inputs $(BUILD)/10_eco.odb $(BACKEND) $(SDC) flow/scripts/final.tcl flow/scripts/final_timing.tcl \
	  flow/scripts/timing_report.tcl \
	  -- sh -c 'env $(FLOW_ENV) $(OPENROAD) flow/scripts/final.tcl && \
	  for run in func:slow func:fast func:typical shift:fast; do \
	    env $(FLOW_ENV) SIGNOFF_MODE=$${run%%:*} CORNER=$${run##*:} $(OPENROAD) flow/scripts/final_timing.tcl || exit 1; \
	  done'

# KLayout streams the DEF with the cells' GDS. The generated .lyt names its LEF
# files relative to the DEF's folder, so it is written there; from anywhere
# else the GDS loses its vias with only a warning. The fakerams have no layout.
# The kit's .lyt streams placement blockages to PLACEMENT_BLK, a name its layer
# map lacks, so the notch's blockage would land on a free layer (31/0); the
# generated copy turns them off and the grep stops the stage if that edit misses.
gds: final
	$(MAKE) --no-print-directory gds-only

gds-only:
	$(STAGE) --name 6_gds --output $(BUILD)/6_final.gds \
	  --inputs $(BUILD)/6_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt $(CELL_GDS) \
	  -- sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) && \
	  sed -i "s|<produce-placement-blockages>true<|<produce-placement-blockages>false<|" $(BUILD)/klayout.lyt && \
	  grep -q "<produce-placement-blockages>false<" $(BUILD)/klayout.lyt && \
	  GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=narooma_vnf -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd out_file=$(BUILD)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py'

# Hand-off views: GDS, abstract LEF, netlist and LVS netlist, SDC of each mode,
# Liberty of each corner (one session each), the SPEF, which serves every
# corner, and the bit-slice placement as the flow runs it, with the files it
# sources and its report of the layout. The kit has no fakeram layout, so the
# hand-off GDS fills each fakeram cell with its LEF abstract for the memory
# compiler's layout to replace by name; 6_final.gds stays without it.
handoff: $(if $(filter $(ECO_BUILD),$(FINAL_BUILD)),eco-gds,gds)
	mkdir -p $(FINAL_BUILD)/handoff/flow/scripts
	$${PYTHON_EXE:-python3} scripts/gds_abstracts.py --gds $(FINAL_BUILD)/6_final.gds --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef) --macro $(basename $(notdir $(lef)))) --output $(FINAL_BUILD)/handoff/narooma_vnf.gds
	cp $(FINAL_BUILD)/6_final.spef $(FINAL_BUILD)/handoff/narooma_vnf.spef
	for mode in func shift; do env $(FINAL_ENV) SIGNOFF_MODE=$$mode $(OPENROAD) flow/scripts/handoff.tcl || exit 1; done
	for corner in slow fast typical; do env $(FINAL_ENV) CORNER=$$corner $(OPENROAD) flow/scripts/timing_model.tcl || exit 1; done
	cp flow/scripts/slices.tcl flow/scripts/slice_report.tcl flow/scripts/macros.tcl flow/scripts/platform.tcl \
	  $(FINAL_BUILD)/handoff/flow/scripts/
	cp $(FINAL_BUILD)/6_final.slices $(FINAL_BUILD)/handoff/narooma_vnf.slices
	ls -l $(FINAL_BUILD)/handoff

# Reads the views that make handoff wrote, as an integrator would, and fails on
# any read that fails: the abstract placed in a top of its own, both netlists
# with the kit, the SPEF and the SDC of each mode, the models at every corner
# and, at SS and FF, their port arcs against the final layout's own timing and
# the clocks' insertion delay. Findings in $(BUILD)/handoff_check/.
handoff-check:
	env $(FINAL_ENV) VIEW=lef $(OPENROAD) scripts/read_views.tcl
	env $(FINAL_ENV) VIEW=lvs $(OPENROAD) scripts/read_views.tcl
	for mode in func shift; do env $(FINAL_ENV) VIEW=netlist SIGNOFF_MODE=$$mode $(OPENROAD) scripts/read_views.tcl || exit 1; done
	env $(FINAL_ENV) VIEW=liberty CORNER=typical $(OPENROAD) scripts/read_views.tcl
	for corner in slow fast; do \
	  env $(FINAL_ENV) VIEW=liberty CORNER=$$corner $(OPENROAD) scripts/read_views.tcl && \
	  env $(FINAL_ENV) VIEW=layout CORNER=$$corner $(OPENROAD) scripts/read_views.tcl && \
	  env $(FINAL_ENV) CORNER=$$corner REPORT=$(FINAL_BUILD)/handoff_check/clock_latency_$$corner.txt \
	    $(OPENROAD) scripts/clock_latency.tcl || exit 1; \
	done
	$${PYTHON_EXE:-python3} scripts/read_gds.py --gds $(FINAL_BUILD)/handoff/narooma_vnf.gds --lef $(FINAL_BUILD)/handoff/narooma_vnf.lef \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(MACRO_LEFS),--macro $(basename $(notdir $(lef)))) --report $(FINAL_BUILD)/handoff_check/gds.txt

# The IR-drop feed points at the assumed bump sites, written from the grid's
# M9 straps into the sign-off configuration (committed)
bump-sources: floorplan
	DB=$(BUILD)/3_pdn.odb OUTLINE=$(OUTLINE) OUTPUT=signoff/narooma_vnf.power.toml $(OPENROAD) scripts/bump_sources.tcl

# Through global placement. The stage fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: global-place

# Holds the placed design (after detailed placement, or after global placement
# where that is the last stage run) to the floorplan and scan targets.
CHECK_DB ?= $(firstword $(wildcard $(BUILD)/6_place.odb) $(BUILD)/5_global_place.odb)
check-floorplan:
	DB=$(CHECK_DB) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb $(FLOW_ENV) \
	  $(OPENROAD) scripts/check_floorplan.tcl

utilization:
	DB=$(CHECK_DB) $(FLOW_ENV) $(OPENROAD) scripts/utilization.tcl

# ==============================================================================
# TESTS AND SIGN-OFF
# ==============================================================================

SIGNOFF_CONFIG     := signoff/narooma_vnf.toml
ECO_SIGNOFF_CONFIG := signoff/narooma_vnf_eco.toml

.PHONY: test model-test sram-model-test signoff-ci early-signoff layout-image final-checks final-floorplan \
  final-slices final-clock-slew final-utilization final-vt-mix

# The CI entry point: model tests, bench, coverage and mutants, the flow through
# global placement, the early sign-off on the placed database and the floorplan check.
test: model-test sram-model-test signoff-ci ci-flow early-signoff check-floorplan

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The project's own fakeram models against the three properties the stacks rely on
sram-model-test:
	mkdir -p build/sram-model
	iverilog -g2012 -o build/sram-model/tb.vvp tb/fakeram_model_tb.sv sim/fakeram_256x128.v sim/fakeram_256x64.v
	vvp -n build/sram-model/tb.vvp | tee build/sram-model/tb.log
	grep -qx '1 passed, 0 failed' build/sram-model/tb.log

# The frozen RTL keeps its own bench run. Coverage and mutants are judged on
# release 1.2's RTL.
signoff-ci: eco-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8 --out build/signoff/ci
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_eco

early-signoff: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB) -j 8 --out build/signoff/early

# The project's own checks on the final layout: floorplan and scan targets,
# bit slices, clock slew in both modes at every corner, the cell figures and
# the SLVT share, then the scan shift and four-state simulations of the final
# netlist. Every one runs even when another fails.
FINAL_ENV  := $(FLOW_ENV) BUILD=$(FINAL_BUILD)
FINAL_DB   := $(FINAL_BUILD)/6_final.odb
OWN_CHECKS ?= final-checks scan-sim xsim

final-checks: final-floorplan final-slices final-clock-slew final-utilization final-vt-mix

final-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB) BUILD=$(FINAL_BUILD)

final-slices:
	DB=$(FINAL_DB) REPORT=$(FINAL_BUILD)/6_final.slices $(OPENROAD) scripts/check_slices.tcl

final-clock-slew:
	status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	  DB=$(FINAL_DB) SPEF=$(FINAL_BUILD)/6_final.spef CORNER=$$corner SIGNOFF_MODE=$$mode $(FINAL_ENV) \
	    $(OPENROAD) scripts/clock_slew.tcl || status=1; \
	done; done; \
	exit $$status

final-utilization:
	DB=$(FINAL_DB) $(FINAL_ENV) $(OPENROAD) scripts/utilization.tcl

final-vt-mix:
	DB=$(FINAL_DB) $(OPENROAD) scripts/check_vt_mix.tcl

# Builds everything from synthesis to GDS (only what changed, so a clean
# checkout builds it all): release 1.1's layout, then release 1.2's ECO on it.
# Runs the own checks on the ECO's layout and its whole sign-off, and fails
# when either fails.
signoff: eco-gds
	status=0; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --record --out build/signoff/full || status=1; \
	exit $$status

# Report excerpts for the run records: the five worst setup paths at SS and
# hold paths at FF of the final layout, and its hold buffers by class with
# their slack before repair (build/narooma_vnf/6_final.paths_*, .hold_classes)
.PHONY: path-report hold-classes cell-classes clock-drift

path-report:
	for corner in slow fast; do \
	  DB=$(FINAL_DB) SPEF=$(FINAL_BUILD)/6_final.spef CORNER=$$corner SIGNOFF_MODE=func REPORT=$(FINAL_BUILD)/6_final.paths_$$corner \
	    $(FINAL_ENV) $(OPENROAD) scripts/path_report.tcl || exit 1; \
	done
	if [ -f $(FINAL_BUILD)/eco_footprint.txt ]; then for corner in slow fast; do \
	  DB=$(FINAL_DB) SPEF=$(FINAL_BUILD)/6_final.spef CORNER=$$corner SIGNOFF_MODE=func THROUGH=$(FINAL_BUILD)/eco_footprint.txt \
	    REPORT=$(FINAL_BUILD)/6_final.paths_eco_$$corner $(FINAL_ENV) $(OPENROAD) scripts/path_report.tcl || exit 1; \
	done; fi

hold-classes:
	DB=$(FINAL_DB) SPEF=$(FINAL_BUILD)/6_final.spef SCAN_CHAINS=$(FINAL_BUILD)/scan_chains.txt \
	  REPORT=$(FINAL_BUILD)/6_final.hold_classes $(FINAL_ENV) $(OPENROAD) scripts/hold_classes.tcl

# Placed cells of the final layout by origin, for the specification's Size
# table (build/narooma_vnf/6_final.cell_classes)
cell-classes:
	DB=$(FINAL_DB) REPORT=$(FINAL_BUILD)/6_final.cell_classes $(OPENROAD) scripts/cell_classes.tcl

# Clock arrival at every tree pin of the clock tree stage's database with its
# placement estimate and of the final layout with its SPEF, and the drift
# between them by hop, branch and wire (build/narooma_vnf/6_final.clock_drift)
clock-drift:
	DB=$(BUILD)/7_cts.odb PARASITICS=placement REPORT=$(BUILD)/7_cts.arrivals \
	  $(FLOW_ENV) $(OPENROAD) scripts/clock_arrivals.tcl
	DB=$(FINAL_DB) PARASITICS=$(FINAL_BUILD)/6_final.spef REPORT=$(FINAL_BUILD)/6_final.arrivals \
	  $(FINAL_ENV) $(OPENROAD) scripts/clock_arrivals.tcl
	python3 scripts/clock_drift.py $(BUILD)/7_cts.arrivals $(FINAL_BUILD)/6_final.arrivals \
	  --def $(FINAL_BUILD)/6_final.def --spef $(FINAL_BUILD)/6_final.spef > $(FINAL_BUILD)/6_final.clock_drift
	cat $(FINAL_BUILD)/6_final.clock_drift

# The committed picture of the placed block (doc/layout.png)
LAYOUT_IMAGE ?= doc/layout.png
MARKED       ?=

layout-image:
	DB=$(CHECK_DB) BOXES=$(BUILD)/instance_boxes.txt MARKED=$(MARKED) $(OPENROAD) scripts/instance_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_image.py $(BUILD)/instance_boxes.txt $(LAYOUT_IMAGE) \
	  $$(sed -n 's/^set notch_\(x\|y\) //p' $(OUTLINE) | head -2) $$(sed -n 's/^set die_\(width\|height\) //p' $(OUTLINE) | head -2)

# Digest of one stage database (placement of every instance, connections and
# wiring of every net), beside it as .digest with the per-item lines in
# .digest_list: two runs gave the same database when their digests match, and
# diff of the lists names what differs.
DIGEST_DB ?= $(FINAL_DB)

.PHONY: db-digest

db-digest:
	DB=$(DIGEST_DB) REPORT=$(basename $(DIGEST_DB)).digest LIST=$(basename $(DIGEST_DB)).digest_list \
	  openroad -python scripts/db_digest.py

# ==============================================================================
# OWN NETLIST CHECKS
# ==============================================================================
# Both write the netlist of the latest database (6_final.odb, else 6_place.odb)
# and simulate it in Icarus with the kit's cell models, read in place.

SCAN_SIM_DIR ?= $(FINAL_BUILD)/scan_sim
XSIM_DIR     ?= $(FINAL_BUILD)/xsim

.PHONY: scan-sim xsim own-checks

# Shift through all 16 chains against the order in scan_chains.txt
scan-sim:
	python3 scripts/scan_sim.py --build $(FINAL_BUILD) --out $(SCAN_SIM_DIR)

# Four-state run through both resets: no control output unknown afterwards.
# Release 1.2's layout takes the bench of the patched copy, which reads the new ID.
XSIM_BENCH ?= $(if $(filter $(ECO_BUILD),$(FINAL_BUILD)),$(ECO_SOURCE)/tb/xsim_tb.sv,tb/xsim_tb.sv)

xsim: $(if $(filter $(ECO_BUILD),$(FINAL_BUILD)),eco-source)
	python3 scripts/xsim.py --build $(FINAL_BUILD) --out $(XSIM_DIR) --bench $(XSIM_BENCH)

own-checks: scan-sim xsim

# ==============================================================================
# RELEASE 1.2 ECO
# ==============================================================================
# The frozen RTL and tb/ stay as released. The change is a patch in eco/ that
# is applied to a copy in build/eco/source, and the copy is synthesized into
# build/narooma_vnf_eco the same way as the frozen RTL.

.PHONY: eco-source eco-synth

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in eco/*.patch; do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	sed 's|^rtl/||' rtl/files.f > $(ECO_SOURCE)/rtl/files.f

eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILELIST=$(ECO_SOURCE)/rtl/files.f

# The ECO's stages start from release 1.1's final layout, which the frozen flow
# above rebuilds; the patch stage first holds its digest to release 1.1's
# (eco/start.digest). Each stage fails on any miss.
ECO_ENV := $(FLOW_ENV) ECO_BUILD=$(ECO_BUILD)

.PHONY: eco-cones eco-patch eco-route eco-repair eco-final eco-gds

eco-cones: eco-synth synth
	$(STAGE) --name 11_cones --output $(ECO_BUILD)/eco_cones.tcl \
	  --inputs $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v eco/registers.txt $(COMMON) flow/scripts/eco_cones.tcl \
	  -- env $(ECO_ENV) START_NETLIST=$(BUILD)/1_synth.v $(OPENROAD) flow/scripts/eco_cones.tcl

eco-patch: eco-cones final
	$(STAGE) --name 11_patch --output $(ECO_BUILD)/11_patch.odb \
	  --inputs $(BUILD)/6_final.odb $(BUILD)/scan_chains.txt $(ECO_BUILD)/eco_cones.tcl eco/start.digest $(COMMON) \
	  flow/scripts/checks.tcl flow/scripts/scan.tcl scripts/measure.tcl flow/scripts/eco_patch.tcl \
	  -- sh -c '$(MAKE) --no-print-directory db-digest DIGEST_DB=$(BUILD)/6_final.odb && \
	  grep -v "^#" eco/start.digest | diff - $(BUILD)/6_final.digest && \
	  env $(ECO_ENV) $(OPENROAD) flow/scripts/eco_patch.tcl'

eco-route: eco-patch
	$(STAGE) --name 12_route --output $(ECO_BUILD)/12_route.odb \
	  --inputs $(ECO_BUILD)/11_patch.odb $(BACKEND) flow/scripts/eco_route.tcl \
	  -- env $(ECO_ENV) $(OPENROAD) flow/scripts/eco_route.tcl

eco-repair: eco-route
	$(STAGE) --name 13_eco --output $(ECO_BUILD)/13_eco.odb \
	  --inputs $(ECO_BUILD)/12_route.odb $(BACKEND) $(REPAIR) $(SDC) flow/scripts/extract.tcl flow/scripts/vt_swap.tcl \
	  flow/scripts/eco_repair.tcl flow/scripts/eco_verdict.tcl \
	  -- sh -c 'env $(ECO_ENV) DB=$(ECO_BUILD)/12_route.odb SPEF=$(ECO_BUILD)/12_route.spef $(OPENROAD) flow/scripts/extract.tcl && \
	  env $(ECO_ENV) $(OPENROAD) flow/scripts/eco_repair.tcl && \
	  env $(ECO_ENV) $(OPENROAD) flow/scripts/eco_verdict.tcl'

# The ECO's final database, views and timing under the names sign-off and the
# own checks read, beside the floorplan they hold it to
eco-final: eco-repair
	$(STAGE) --name 6_final --output $(ECO_BUILD)/6_final.odb \
	  --inputs $(ECO_BUILD)/13_eco.odb $(BACKEND) $(SDC) flow/scripts/final.tcl flow/scripts/final_timing.tcl \
	  flow/scripts/timing_report.tcl \
	  -- sh -c 'cp $(BUILD)/2_floorplan.odb $(ECO_BUILD)/2_floorplan.odb && \
	  env $(ECO_ENV) BUILD=$(ECO_BUILD) FINAL_START=$(ECO_BUILD)/13_eco.odb $(OPENROAD) flow/scripts/final.tcl && \
	  for run in func:slow func:fast func:typical shift:fast; do \
	    env $(ECO_ENV) BUILD=$(ECO_BUILD) SIGNOFF_MODE=$${run%%:*} CORNER=$${run##*:} $(OPENROAD) flow/scripts/final_timing.tcl || exit 1; \
	  done'

eco-gds: eco-final
	$(MAKE) --no-print-directory gds-only BUILD=$(ECO_BUILD)

