# Nesol-MCE build: synthesis, layout and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.EXPORT_ALL_VARIABLES:

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
TMPDIR = /tmp

include flow/config.mk

unexport cell_libs flow_libs stamp run_stage floorplan_check

STAMP_DIR = $(BUILD_DIR)/stamps
OPENROAD = openroad -no_init -threads $(THREADS) -exit

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB  = $(BUILD_DIR)/2_floorplan.odb
PDN_DB        = $(BUILD_DIR)/3_pdn.odb
PLACE_DB      = $(BUILD_DIR)/4_place.odb
DPLACE_DB     = $(BUILD_DIR)/5_dplace.odb
CTS_DB        = $(BUILD_DIR)/6_cts.odb
CTS_REPAIR_DB = $(BUILD_DIR)/6_cts_repair.odb
GROUTE_DB     = $(BUILD_DIR)/7_groute.odb
ROUTE_DB      = $(BUILD_DIR)/8_route.odb
ECO_DB        = $(BUILD_DIR)/9_eco.odb
FINAL_DB      = $(BUILD_DIR)/final/$(DESIGN).odb

KIT_SEQ_LIBS = $(foreach vt,$(FLOW_VTS),$(foreach corner,SS FF TT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
VIEW_FILES   = $(VIEW_SEQ_LIBS) $(SRAM_POWER_LIB)

# Files that every OpenROAD stage reads
FLOW_FILES = flow/common.tcl flow/rules.tcl flow/scan.tcl $(wildcard constraints/*.sdc) $(STAMP_DIR)/kit-views

.PHONY: all synth kit-views floorplan pdn place dplace early-ir cts cts-repair groute route eco final \
        check-floorplan check-floorplan-final check-skew check-trunk check-reserved check-slvt check-scan check-reset check-idle-power check-views check-faults views handoff power-sources picture bound ci-checks ci-flow ci \
        early signoff clean run-tcl FORCE

all: dplace

# Content stamps
# A stamp is rewritten only when the content of its files or the value of
# its settings changes. Every stage depends on its stamp, never on the
# dates of its inputs. Usage: $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# Run-time copies of kit views
$(STAMP_DIR)/kit-views: FORCE
	$(call stamp,scripts/kit_views.py $(SRAM_LIB) $(KIT_SEQ_LIBS),VIEW_DIR)

$(VIEW_FILES) &: $(STAMP_DIR)/kit-views
	@mkdir -p $(LOG_DIR)
	python3 scripts/kit_views.py --out $(VIEW_DIR) --sram-lib $(SRAM_LIB) --seq-libs $(KIT_SEQ_LIBS) > $(LOG_DIR)/kit_views.log

kit-views: $(VIEW_FILES)

# Synthesis
$(STAMP_DIR)/synth: FORCE
	$(call stamp,design.json $(SYNTH_FILES) flow/synth.tcl $(SYNTH_ABC_SCRIPT),$(synth_settings))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR)
	yosys -c flow/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -30 $(LOG_DIR)/synth.log; exit 1; }

$(STAMP_DIR)/synth-report: FORCE | $(SYNTH_NETLIST) $(VIEW_FILES)
	$(call stamp,$(SYNTH_NETLIST) flow/synth_report.tcl $(FLOW_FILES),)

$(REPORT_DIR)/synth_timing.rpt: $(STAMP_DIR)/synth-report
	$(OPENROAD) flow/synth_report.tcl > $(LOG_DIR)/synth_report.log 2>&1 || { tail -30 $(LOG_DIR)/synth_report.log; exit 1; }

synth: $(SYNTH_NETLIST) $(REPORT_DIR)/synth_timing.rpt

# Layout stages
# Each stage reads the previous checkpoint and writes its own, with a
# report under reports/ and its log under logs/.
run_stage = $(OPENROAD) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }

$(STAMP_DIR)/floorplan: FORCE | $(SYNTH_NETLIST) $(VIEW_FILES)
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_FILES),$(floorplan_settings))

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR)
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(STAMP_DIR)/pdn: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_FILES),$(pdn_settings))

$(PDN_DB): $(STAMP_DIR)/pdn
	$(call run_stage,flow/pdn.tcl,pdn)

$(STAMP_DIR)/place: FORCE | $(PDN_DB)
	$(call stamp,$(PDN_DB) flow/place.tcl $(FLOW_FILES),$(place_settings))

$(PLACE_DB): $(STAMP_DIR)/place
	$(call run_stage,flow/place.tcl,place)

$(STAMP_DIR)/dplace: FORCE | $(PLACE_DB)
	$(call stamp,$(PLACE_DB) flow/dplace.tcl $(FLOW_FILES),$(dplace_settings))

$(DPLACE_DB): $(STAMP_DIR)/dplace
	$(call run_stage,flow/dplace.tcl,dplace)

$(STAMP_DIR)/cts: FORCE | $(DPLACE_DB)
	$(call stamp,$(DPLACE_DB) flow/cts.tcl $(FLOW_FILES),$(cts_settings))

$(CTS_DB): $(STAMP_DIR)/cts
	$(call run_stage,flow/cts.tcl,cts)

$(STAMP_DIR)/cts-repair: FORCE | $(CTS_DB)
	$(call stamp,$(CTS_DB) flow/cts_repair.tcl $(FLOW_FILES),$(cts_repair_settings))

$(CTS_REPAIR_DB): $(STAMP_DIR)/cts-repair
	$(call run_stage,flow/cts_repair.tcl,cts_repair)

$(STAMP_DIR)/groute: FORCE | $(CTS_REPAIR_DB)
	$(call stamp,$(CTS_REPAIR_DB) flow/groute.tcl $(FLOW_FILES),$(groute_settings))

$(GROUTE_DB): $(STAMP_DIR)/groute
	$(call run_stage,flow/groute.tcl,groute)

$(STAMP_DIR)/route: FORCE | $(GROUTE_DB)
	$(call stamp,$(GROUTE_DB) flow/route.tcl $(FLOW_FILES),$(route_settings))

$(ROUTE_DB): $(STAMP_DIR)/route
	$(call run_stage,flow/route.tcl,route)

$(STAMP_DIR)/eco: FORCE | $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB) flow/eco.tcl flow/eco_moves.tcl $(FLOW_FILES),$(eco_settings))

$(ECO_DB): $(STAMP_DIR)/eco
	$(call run_stage,flow/eco.tcl,eco)

$(STAMP_DIR)/final: FORCE | $(ECO_DB)
	$(call stamp,$(ECO_DB) flow/final.tcl flow/stream.py $(FLOW_FILES),$(final_settings))

$(FINAL_DB) $(BUILD_DIR)/final/$(DESIGN).v &: $(STAMP_DIR)/final
	@mkdir -p $(BUILD_DIR)/final
	$(call run_stage,flow/final.tcl,final)

$(STAMP_DIR)/early-ir: FORCE | $(DPLACE_DB)
	$(call stamp,$(DPLACE_DB) flow/early_ir.tcl $(FLOW_FILES),$(early_ir_settings))

$(REPORT_DIR)/early_ir.rpt: $(STAMP_DIR)/early-ir
	$(call run_stage,flow/early_ir.tcl,early_ir)

# Hand-off views
# The abstract, a timing model per corner and the constraints of each mode
# are written from the final database, one OpenROAD session each. The
# netlist, GDS and parasitics are copied as final.tcl wrote them, with the
# rule script, and the manifest lists them with the commit and RUN.
HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES   = func shift
RUN            ?=
FINAL_FILES     = $(FINAL_DB) $(addprefix $(basename $(FINAL_DB)),.v .gds $(foreach corner,$(HANDOFF_CORNERS),.$(corner).spef))
HANDOFF_LIBS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc)
HANDOFF_COPIES  = $(addprefix $(HANDOFF_DIR)/,$(filter-out %.odb,$(notdir $(FINAL_FILES))) rules.tcl)
HANDOFF_VIEWS   = $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_COPIES)

$(STAMP_DIR)/views: FORCE | $(FINAL_DB)
	$(call stamp,$(FINAL_FILES) flow/views.tcl $(FLOW_FILES),HANDOFF_CORNERS HANDOFF_MODES)

$(HANDOFF_DIR)/$(DESIGN).lef: $(STAMP_DIR)/views
	VIEW=lef $(call run_stage,flow/views.tcl,views_lef)

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(STAMP_DIR)/views
	VIEW=lib VIEW_CORNER=$* $(call run_stage,flow/views.tcl,views_lib_$*)

$(HANDOFF_DIR)/$(DESIGN).%.sdc: $(STAMP_DIR)/views
	VIEW=sdc VIEW_MODE=$* $(call run_stage,flow/views.tcl,views_sdc_$*)

$(HANDOFF_COPIES) &: $(STAMP_DIR)/views
	@mkdir -p $(HANDOFF_DIR)
	cp $(filter-out %.odb,$(FINAL_FILES)) flow/rules.tcl $(HANDOFF_DIR)/

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) scripts/views_manifest.py FORCE
	python3 scripts/views_manifest.py --views $(HANDOFF_DIR) --run '$(RUN)' $(notdir $(HANDOFF_VIEWS))

views: $(HANDOFF_DIR)/MANIFEST

# Read-back of the views by the tools that consume them: OpenSTA times the
# netlist, parasitics and constraints flat in every mode and corner,
# OpenROAD places the abstract in a small top and times it by each model
# against the flat figures, and KLayout reads the GDS. Like the checks
# below, it builds nothing and runs every time it is asked for.
# The models are written with ideal input slews, which makes their
# clock-to-output arcs up to 8 ps shorter than the block's own timing with
# the constraints' input driver (run 08, slow corner). The tolerance covers
# that and still fails a driver counted into the arcs (about 25 ps).
READBACK_TOLERANCE_PS = 10
STA = sta -no_init -no_splash -threads $(THREADS) -exit
readback_result = grep -h "^RESULT" $(LOG_DIR)/$(1).log || { tail -5 $(LOG_DIR)/$(1).log; status=1; }

check-views:
	@mkdir -p $(LOG_DIR)
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  READBACK_MODE=$$mode READBACK_CORNER=$$corner $(STA) scripts/readback_timing.tcl \
	    > $(LOG_DIR)/readback_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  $(call readback_result,readback_timing_$${mode}_$$corner); \
	done; done; \
	for corner in $(HANDOFF_CORNERS); do \
	  READBACK_CORNER=$$corner $(OPENROAD) scripts/readback_views.tcl > $(LOG_DIR)/readback_views_$$corner.log 2>&1 || status=1; \
	  $(call readback_result,readback_views_$$corner); \
	done; \
	klayout -zz -rd gds=$(HANDOFF_DIR)/$(DESIGN).gds -rd lef=$(HANDOFF_DIR)/$(DESIGN).lef \
	  -rd netlist=$(HANDOFF_DIR)/$(DESIGN).v -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(DESIGN) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd report=$(REPORT_DIR)/readback_gds.rpt \
	  -r scripts/readback_gds.py > $(LOG_DIR)/readback_gds.log 2>&1 || status=1; \
	$(call readback_result,readback_gds); \
	exit $$status

handoff: views
	$(MAKE) check-views

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
dplace: $(DPLACE_DB)
cts: $(CTS_DB)
cts-repair: $(CTS_REPAIR_DB)
groute: $(GROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
early-ir: $(REPORT_DIR)/early_ir.rpt

# Checks
# These run every time they are asked for, on the database named by their
# variable. They build nothing, so a missing input fails the check.
CHECK_ODB    ?= $(PLACE_DB)
FINAL_CHECK_ODB ?= $(FINAL_DB)
SKEW_ODB     ?= $(FINAL_DB)
SKEW_SPEF_DIR ?= $(BUILD_DIR)/final
TRUNK_ODB    ?= $(FINAL_DB)
RESERVED_ODB ?= $(FINAL_DB)
SLVT_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v

ci-checks: $(PLACE_DB)
	@status=0; CHECK_ODB=$(PLACE_DB) $(OPENROAD) scripts/ci_checks.tcl > $(LOG_DIR)/ci_checks.log 2>&1 || status=$$?; \
	grep -h "^CI " $(LOG_DIR)/ci_checks.log || tail -30 $(LOG_DIR)/ci_checks.log; exit $$status

# Cells of the global placement are not legal yet, so there the padding and
# the keep-outs are left to the later databases. Every other database must
# be legal. The log's failed and skipped items are shown with its verdict.
CHECK_PLACEMENT = $(if $(filter $(abspath $(PLACE_DB)),$(abspath $(CHECK_ODB))),global,legal)
floorplan_check = @mkdir -p $(LOG_DIR); status=0; \
	CHECK_ODB=$(1) CHECK_PLACEMENT=$(2) $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/$(3).log 2>&1 || status=$$?; \
	grep -hE '^(FAIL|SKIP) ' $(LOG_DIR)/$(3).log || true; tail -1 $(LOG_DIR)/$(3).log; exit $$status

check-floorplan: $(CHECK_ODB) | $(PLACE_DB) $(FLOORPLAN_DB)
	$(call floorplan_check,$(CHECK_ODB),$(CHECK_PLACEMENT),check_floorplan)

# The same checks on the final database, after the ECO and the final hold
# buffers, with every item judged
check-floorplan-final:
	$(call floorplan_check,$(FINAL_CHECK_ODB),legal,check_floorplan_final)

check-skew:
	$(call run_stage,scripts/clock_skew.tcl,check_skew)

check-trunk:
	$(call run_stage,scripts/trunk_layers.tcl,check_trunk)

check-reserved:
	$(call run_stage,scripts/reserved_tracks.tcl,check_reserved)

check-slvt:
	$(call run_stage,scripts/slvt_share.tcl,check_slvt)

# Gate-level simulations on the final netlist
SCAN_NETLIST    ?= $(BUILD_DIR)/final/$(DESIGN).v
SCAN_CHAIN_FILE ?= $(BUILD_DIR)/scan/chains.txt
RESET_NETLIST   ?= $(BUILD_DIR)/final/$(DESIGN).v

check-scan:
	@mkdir -p $(LOG_DIR)
	tclsh scripts/scan_flush.tcl 2>&1 | tee $(LOG_DIR)/check_scan.log

check-reset:
	@mkdir -p $(LOG_DIR)
	tclsh scripts/reset_xcheck.tcl 2>&1 | tee $(LOG_DIR)/check_reset.log

# Idle standard-cell power against the workload, on the final netlist
IDLE_POWER_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
IDLE_POWER_ODB     ?= $(FINAL_DB)
IDLE_POWER_SPEF    ?= $(BUILD_DIR)/final/$(DESIGN).typical.spef
IDLE_POWER_DIR     ?= $(BUILD_DIR)/idle_power

check-idle-power:
	@mkdir -p $(LOG_DIR)
	python3 scripts/idle_power.py --netlist $(IDLE_POWER_NETLIST) --odb $(IDLE_POWER_ODB) \
	  --spef $(IDLE_POWER_SPEF) --out $(IDLE_POWER_DIR) --threads $(THREADS) 2>&1 | tee $(LOG_DIR)/check_idle_power.log

# Planted defects
# Every own check runs on a copy of a finished build with one defect
# planted and must give its own FAIL verdict (scripts/plant_faults.sh).
# The copies go to FAULT_DIR, hard-linked where they are unchanged, and
# FAULT_CHECKS picks some of the checks. FAULT_VIEWS_DEFECT spoils the
# abstract (abstract-pin), the shift constraints (shift-clock) or the GDS
# (gds-layer), one for each read-back script. FAULT_FLOORPLAN_DEFECT
# breaks the padding (padding) or puts a buffer in an SRAM keep-out
# (keep-out) on the final database. It takes about half an hour at 4
# threads and is not part of CI.
FAULT_BUILD_DIR        ?= $(BUILD_DIR)
FAULT_DIR              ?= $(BUILD_DIR)/faults
FAULT_CHECKS           ?=
FAULT_VIEWS_DEFECT     ?= abstract-pin
FAULT_FLOORPLAN_DEFECT ?= padding

check-faults:
	@mkdir -p $(FAULT_DIR)
	scripts/plant_faults.sh $(FAULT_BUILD_DIR) $(FAULT_DIR) $(FAULT_CHECKS) 2>&1 | tee $(FAULT_DIR)/check_faults.log

# Feed points of the sign-off's IR drop check, written into signoff/
POWER_SOURCES_ODB  ?= $(PDN_DB)
POWER_SOURCES_FILE ?= signoff/$(DESIGN).power.toml

power-sources: $(POWER_SOURCES_ODB)
	$(call run_stage,scripts/power_sources.tcl,power_sources)

# Layout pictures of the final GDS, drawn into doc/images for the README
PICTURE_GDS ?= $(BUILD_DIR)/final/$(DESIGN).gds
PICTURE_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def

picture:
	@mkdir -p $(LOG_DIR)
	python3 scripts/layout_picture.py --gds $(PICTURE_GDS) --def $(PICTURE_DEF) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --cell-lefs $(CELL_LEFS) --sram-lef $(SRAM_LEF) \
	  --block doc/images/$(DESIGN).png --corner doc/images/$(DESIGN)_corner.png \
	  --threads $(THREADS) 2>&1 | tee $(LOG_DIR)/picture.log

# Packing bound of the contexts and egress under an idealized fit stage, on
# the bench's throughput streams over seeds 1 to 12 (run 14). BOUND_ARGS
# passes options such as +window=200000 or +latency=10.
BOUND_DIR  = $(BUILD_DIR)/bound
BOUND_ARGS ?=

$(BOUND_DIR)/obj/mce_bound: model/mce_model_pkg.sv model/mce_bound.sv
	@mkdir -p $(BOUND_DIR) $(LOG_DIR)
	verilator --binary -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module mce_bound --Mdir $(BOUND_DIR)/obj -o mce_bound $^ \
	  > $(LOG_DIR)/bound_build.log 2>&1 || { tail -30 $(LOG_DIR)/bound_build.log; exit 1; }

bound: $(BOUND_DIR)/obj/mce_bound
	$< +verilator+quiet $(BOUND_ARGS) | tee $(BOUND_DIR)/bound.rpt

ci-flow: synth ci-checks check-floorplan

early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DB)

# CI runs the flow at CI_THREADS and gives sign-off as many cores
CI_THREADS ?= 8

ci:
	$(MAKE) kit-views
	signoff run signoff/$(DESIGN).toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow THREADS=$(CI_THREADS)
	signoff run signoff/$(DESIGN).toml -j $(CI_THREADS) --early $(PLACE_DB)

# Sign-off and the project's own checks of the targets that it does not
# measure. The own checks run one after another beside the sign-off, every
# check runs, and the target fails if any of them failed.
OWN_CHECKS    = check-floorplan-final check-skew check-trunk check-reserved check-slvt check-idle-power check-scan check-reset check-views
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

signoff: $(FINAL_DB) views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOG_DIR)/signoff.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "$$check failed"; status=1; }; done; \
	wait $$run || { echo "signoff run failed"; status=1; }; \
	cat $(LOG_DIR)/signoff.log; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

# Any OpenROAD script with the flow's settings, for inspection
run-tcl:
	$(OPENROAD) $(TCL)
