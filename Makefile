# ==============================================================================
# Makefile  Wetherby-EQ implementation flow
# ==============================================================================

# Tracked sources take the dates of the commits that last changed them, so
# that results kept from an earlier checkout are redone only where the content
# of their inputs has changed (scripts/stamp_sources.sh)
STAMPED := $(shell $(CURDIR)/scripts/stamp_sources.sh)

BUILD_DIR   := $(CURDIR)/build/flow
NUM_CORES   ?= 4
FLOW_CONFIG := $(CURDIR)/flow/config.mk
RESULTS     := $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/base
REPORTS     := $(BUILD_DIR)/reports/ihp-sg13g2/wetherby_eq/base

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) $(if $(RTL_FILES),RTL_FILES="$(abspath $(RTL_FILES))")

.PHONY: synth floorplan place cts route final ci-flow ci-flow-stages check-floorplan check-constraints check-insertion clean-flow \
        ci ci-layout check-function check-model xprop early signoff signoff-128 signoff-133 cases eco eco-stages clock-path routed-timing check-routed-nets eco-128 eco-133 eco-128m eco-mend placed-timing unit-slack trial-cts picture views views-128 views-133 repair-trial \
        scan-shift trellis-probe trellis-size routed-picture density-map check-reset-domains

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The base flow lays out the RTL frozen at FROZEN_COMMIT, taken from git,
# and 'make eco-mend' carries the present RTL's mends onto its routed
# database. CI's flow (SYNTH_FROZEN empty) synthesizes the present RTL.
FROZEN_COMMIT  ?= d641da1
FROZEN_RTL_DIR := $(CURDIR)/build/frozen-rtl
SYNTH_FROZEN   ?= 1
FROZEN_FILES    = $(addprefix $(FROZEN_RTL_DIR)/,$(shell git show $(FROZEN_COMMIT):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'))

# The core is sized from the synthesized area before the floorplan is made
synth:
ifneq ($(SYNTH_FROZEN),)
	rm -rf $(FROZEN_RTL_DIR) && mkdir -p $(FROZEN_RTL_DIR)
	git archive $(FROZEN_COMMIT) rtl design.json | tar -x -C $(FROZEN_RTL_DIR)
	$(ORFS) synth RTL_FILES="$(FROZEN_FILES)"
else
	$(ORFS) synth
endif
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan_size.tcl RUN_LOG_NAME_STEM=floorplan_size

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Scripted ECO on the routed base database (flow/eco.tcl) with the sign-off
# command's extraction of that database, detailed routing of what it changed
# (flow/eco_route.tcl, run again with the nets of pins that the router finds
# without an access point, DRT-1231), antenna rounds on its new wires
# (flow/eco_antenna.tcl), then the flow's own final report and GDS stages on
# the result, as the variant eco
ECO_VARIANT ?= eco
ECO_RESULTS := $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(ECO_VARIANT)
ECO_SPEF    ?= $(CURDIR)/build/signoff-base-start/parasitics
# Clock sinks over this slew get a buffer of their own (flow/eco.tcl, section
# 3); 0 turns the edit off, as since run r21
ECO_CLOCK_SLEW ?= 0
ECO_MAX_TRANSITION ?= 1.0
ECO_SETUP_ITERATIONS ?= 1000
ECO_ANTENNA_ROUNDS ?= 4
ECO_SKEW_PASSES ?= 0
# Repair rounds on the incremental global route's estimate of the edited nets
# (flow/eco.tcl, section 9); off since run r22, whose rounds stopped the tool
ECO_GRT_ROUNDS ?= 0
ECO_LOG_DIR   := $(BUILD_DIR)/logs/ihp-sg13g2/wetherby_eq/$(ECO_VARIANT)
ECO_ROUTE_LOG := $(ECO_LOG_DIR)/5_5_eco_route.log
# 1: the ECO session removes the rebuffer chains that its own setup repair
# made and repairs setup again without buffering (flow/eco.tcl, section 6);
# where that session stops, or loses more than ECO_LATE_CHAINS_LOSS ns of
# worst setup slack in the step, the session runs again without it. 0 in
# runs r21 to r24.
ECO_LATE_CHAINS ?= 1
ECO_LATE_CHAINS_LOSS ?= 0.02

# $(1): WEQ_ECO_LATE_CHAINS of the ECO session
eco_session = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco FLOW_VARIANT=$(ECO_VARIANT) \
	        WEQ_ECO_SOURCE=$(RESULTS) WEQ_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	        WEQ_ECO_SPEF_SLOW=$(ECO_SPEF)/slow_1p08V_125C.spef WEQ_ECO_SPEF_FAST=$(ECO_SPEF)/fast_1p32V_m40C.spef \
	        WEQ_ECO_MAX_TRANSITION=$(ECO_MAX_TRANSITION) WEQ_ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) \
	        WEQ_ECO_SKEW_PASSES=$(ECO_SKEW_PASSES) WEQ_ECO_GRT_ROUNDS=$(ECO_GRT_ROUNDS) \
	        WEQ_ECO_LATE_CHAINS=$(1) WEQ_ECO_LATE_CHAINS_LOSS=$(ECO_LATE_CHAINS_LOSS)

$(ECO_SPEF)/slow_1p08V_125C.spef:
	signoff run $(SIGNOFF_CONFIG) -D variant=base --only parasitics -j $(SIGNOFF_CORES) --out $(patsubst %/parasitics,%,$(ECO_SPEF))

eco: final $(ECO_SPEF)/slow_1p08V_125C.spef
	$(MAKE) --no-print-directory eco-stages

eco-stages:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(RESULTS)/clock_period.txt $(ECO_RESULTS)/
	if ! $(call eco_session,$(ECO_LATE_CHAINS)); then \
	    [ "$(ECO_LATE_CHAINS)" = 1 ] || exit 1; \
	    mv $(ECO_LOG_DIR)/5_4_eco.log $(ECO_LOG_DIR)/5_4_eco_late_chains.log; \
	    echo "eco: the session with the late chain removal stopped (5_4_eco_late_chains.log); again without it"; \
	    $(call eco_session,0); \
	fi
	: > $(ECO_RESULTS)/open_pins.txt
	for try in 1 2 3 4 5 6 7 8; do \
	    if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route FLOW_VARIANT=$(ECO_VARIANT) \
	           WEQ_ECO_OPEN_PINS=$(ECO_RESULTS)/open_pins.txt; then break; fi; \
	    count=$$(wc -l < $(ECO_RESULTS)/open_pins.txt); \
	    sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_ROUTE_LOG) \
	        | cat $(ECO_RESULTS)/open_pins.txt - | sort -u > $(ECO_RESULTS)/open_pins.new; \
	    mv $(ECO_RESULTS)/open_pins.new $(ECO_RESULTS)/open_pins.txt; \
	    if [ $$try -eq 8 ] || [ $$(wc -l < $(ECO_RESULTS)/open_pins.txt) -eq $$count ]; then exit 1; fi; \
	    echo "eco: routing try $$try stopped on a pin without access; pins now $$(wc -l < $(ECO_RESULTS)/open_pins.txt)"; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_6_eco_antenna FLOW_VARIANT=$(ECO_VARIANT) \
	        WEQ_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds

$(ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory eco

# Timing ECO rounds (eco/round.tcl, eco/round_route.tcl) on a routed
# database, each with the sign-off command's extraction of its start
# database, as a variant of its own:
#   eco-128  the 128 MHz round on the ECO's database (variant eco), as the
#            variant eco128, which is the 128 MHz revision of record
#   eco-133  the 133.3 MHz round on the functional ECO's database (variant
#            mend128, ECO133_START), as the variant eco133
#   eco-128m the 128 MHz round on the functional ECO's database (variant
#            mend128), as the variant mend128t, the 128 MHz revision of
#            record; its setup repair mends the read-data cone that the
#            functional ECO rebuilt
# A round may change 3% of the cells and move 2%. Pins without an access
# point in the round's detailed routing: the list starts empty; a try that
# stops on a pin found anew (DRT-1231) adds it from the stage's log, and
# routing starts again, eight tries at most. Antenna rounds follow the
# detailed routing (flow/eco_antenna.tcl), as in 'make eco'.
REV128_VARIANT ?= mend128t
ECO133_START   ?= mend128
REV128_RESULTS := $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(REV128_VARIANT)
ECO133_RESULTS := $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/eco133
# Setup repair stopped with GRT-0703 between its 110th and 120th iteration
# on run r14's database, so the 133.3 MHz round takes 100
ECO128_SETUP_ITERATIONS ?= 300
ECO133_SETUP_ITERATIONS ?= 100
ECO128M_SETUP_ITERATIONS ?= 100

# The sign-off command's extraction of a variant's routed database
build/signoff-%-start/parasitics/slow_1p08V_125C.spef: $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/%/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -D variant=$* --only parasitics -j $(SIGNOFF_CORES) --out build/signoff-$*-start

# Clock leaf nets whose registers see more than this slew at the slow corner
# (ns) are split over two buffers in the 128 MHz round (eco/round.tcl); the
# 133.3 MHz round keeps the clock tree
ECO128_CLOCK_SLEW ?= 0.16
# ... over parts of about this span (um) along the longer side of their
# sinks' box, two at least (two halves in run r25)
ROUND_CLOCK_SPAN ?= 250
# 1: a round removes rebuffer chains of three or more before its repairs and
# its setup repair adds no buffer (eco/round.tcl); 0 in runs r25 and r26, and
# 1 stopped the global router (GRT-0703) in both tries of run r27
ROUND_CHAINS ?= 0

# $(1) tag, $(2) start variant, $(3) variant, $(4) core period, $(5) setup
# iterations, $(6) clock slew over which a clock leaf net is split (0: none)
define eco_round
	mkdir -p $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(3)
	cd $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq && cp $(2)/clock_period.txt $(2)/scan_chains.txt $(3)/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=5_4_round FLOW_VARIANT=$(3) \
	        CORE_PERIOD=$(4) WEQ_ROUND_TAG=$(1) WEQ_ECO_SOURCE=$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(2) \
	        WEQ_ECO_SPEF_SLOW=$(CURDIR)/build/signoff-$(2)-start/parasitics/slow_1p08V_125C.spef \
	        WEQ_ECO_SPEF_FAST=$(CURDIR)/build/signoff-$(2)-start/parasitics/fast_1p32V_m40C.spef \
	        WEQ_ECO_CHANGE_PCT=3 WEQ_ECO_MOVE_PCT=2 WEQ_ECO_SETUP_ITERATIONS=$(5) WEQ_ROUND_CLOCK_SLEW=$(6) WEQ_ROUND_CLOCK_SPAN=$(ROUND_CLOCK_SPAN) \
	        WEQ_ROUND_CHAINS=$(ROUND_CHAINS)
	$(call eco_round_finish,$(1),$(2),$(3),$(4))
endef

# Detailed routing, antenna rounds, final report and GDS of a round's
# 5_4_round_grt.odb: $(1) tag, $(2) start variant, $(3) variant, $(4) core
# period
define eco_round_finish
	cp $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(2)/6_final.sdc $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(3)/5_4_round_start.sdc
	: > $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(3)/open_pins.txt
	WEQ_ECO_START=$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(2)/6_final.odb \
	WEQ_ECO_START_CELLS=$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(3)/start_cells.txt \
	    openroad -no_splash -exit $(CURDIR)/eco/start_cells.tcl
	cd $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(3) && for try in 1 2 3 4 5 6 7 8; do \
	    if $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/round_route.tcl RUN_LOG_NAME_STEM=5_5_round_route \
	           FLOW_VARIANT=$(3) CORE_PERIOD=$(4) WEQ_ROUND_TAG=$(1) WEQ_ECO_OPEN_PINS=$$PWD/open_pins.txt \
	           WEQ_ECO_START_CELLS=$$PWD/start_cells.txt; then break; fi; \
	    count=$$(wc -l < open_pins.txt); \
	    sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
	        $(BUILD_DIR)/logs/ihp-sg13g2/wetherby_eq/$(3)/5_5_round_route.log \
	        | cat open_pins.txt - | sort -u > open_pins.new; \
	    mv open_pins.new open_pins.txt; \
	    if [ $$try -eq 8 ] || [ $$(wc -l < open_pins.txt) -eq $$count ]; then exit 1; fi; \
	    echo "eco-$(1): routing try $$try stopped on a pin without access; pins now $$(wc -l < open_pins.txt)"; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_6_round_antenna FLOW_VARIANT=$(3) \
	        CORE_PERIOD=$(4) WEQ_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	        WEQ_ECO_ANTENNA_IN=5_4_round.odb WEQ_ECO_ANTENNA_SDC=5_4_round.sdc
	cp $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(3)/5_4_round.sdc $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(3)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(3) CORE_PERIOD=$(4) do-6_final.sdc do-6_report do-gds
endef

eco-128: $(ECO_RESULTS)/6_final.odb build/signoff-eco-start/parasitics/slow_1p08V_125C.spef
	$(call eco_round,128,eco,eco128,7.8125,$(ECO128_SETUP_ITERATIONS),$(ECO128_CLOCK_SLEW))

eco-133: $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(ECO133_START)/6_final.odb build/signoff-$(ECO133_START)-start/parasitics/slow_1p08V_125C.spef
	$(call eco_round,133,$(ECO133_START),eco133,7.5,$(ECO133_SETUP_ITERATIONS),0)

eco-128m: $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/mend128/6_final.odb build/signoff-mend128-start/parasitics/slow_1p08V_125C.spef
	$(call eco_round,128m,mend128,mend128t,7.8125,$(ECO128M_SETUP_ITERATIONS),0)

$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/mend128t/6_final.odb:
	$(MAKE) --no-print-directory eco-128m

$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/eco128/6_final.odb:
	$(MAKE) --no-print-directory eco-128

# Functional ECO: the RTL mends made after the freeze, on the routed 128 MHz
# database (MEND_START). The present RTL is synthesized as the variant mend;
# eco/mend_patch.py takes from it the fan-in cones of the changed register
# pins (MEND_PINS), and eco/mend_netlist.tcl and eco/mend.tcl copy them into
# the frozen synthesis and the routed database, where repair_design then
# buffers and sizes them on the sign-off extraction of MEND_START. The result is the variant
# mend128, whose synthesized netlist mend_synth.v is that of both revisions;
# the second 128 MHz round (eco-128m, the 128 MHz revision of record) and the
# 133.3 MHz round (eco-133) start from it.
MEND_START   ?= eco128
MEND_RESULTS := $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/mend128
MEND_LIBERTY  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MEND_RESET    = u_bridge.flag_wait$$_DFFE_PN1P_/RESET_B
MEND_AHB      = $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,'u_ahb.request_addr[$(bit)]$$_DFFE_PP_/D') \
                'u_ahb.request_write$$_DFFE_PP_/D' \
                $(foreach bit,0 1 2,'u_ahb.request_size[$(bit)]$$_DFFE_PP_/D') \
                $(foreach bit,0 1 2 3 4,'u_ahb.state[$(bit)]$$_DFF_PN$(if $(filter 0,$(bit)),1,0)_/D') \
                'u_ahb.hreadyout$$_DFF_PN1_/D' 'u_ahb.hresp$$_DFFE_PN0P_/D'
MEND_PINS     = 'u_regs.reg_rdata[0]$$_DFFE_PN0P_/D' \
                'u_bridge.u_hclk_reset_sync.first_stage$$_DFF_PN0_/D' \
                'u_bridge.u_hclk_reset_sync.first_stage$$_DFF_PN0_/RESET_B@$(MEND_RESET)' \
                'u_bridge.u_hclk_reset_sync.q$$_DFF_PN0_/RESET_B@$(MEND_RESET)' \
                $(MEND_AHB) \
                '+u_ahb.ready_held$$_DFF_P_@u_ahb.request_size[1]$$_DFFE_PP_'

eco-mend: $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(MEND_START)/6_final.odb build/signoff-$(MEND_START)-start/parasitics/slow_1p08V_125C.spef
	$(ORFS) synth FLOW_VARIANT=mend
	mkdir -p $(MEND_RESULTS)
	python3 eco/mend_patch.py $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/mend/1_2_yosys.v $(RESULTS)/1_2_yosys.v \
	    $(MEND_LIBERTY) $(MEND_RESULTS)/mend_patch.tcl $(MEND_PINS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/mend_netlist.tcl RUN_LOG_NAME_STEM=5_3_mend_netlist FLOW_VARIANT=mend128 \
	        WEQ_ECO_SOURCE=$(RESULTS) WEQ_MEND_PATCH=$(MEND_RESULTS)/mend_patch.tcl
	cd $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq && cp $(MEND_START)/clock_period.txt $(MEND_START)/scan_chains.txt mend128/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/mend.tcl RUN_LOG_NAME_STEM=5_4_mend FLOW_VARIANT=mend128 \
	        WEQ_ECO_SOURCE=$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(MEND_START) WEQ_MEND_PATCH=$(MEND_RESULTS)/mend_patch.tcl \
	        WEQ_ECO_SPEF_SLOW=$(CURDIR)/build/signoff-$(MEND_START)-start/parasitics/slow_1p08V_125C.spef \
	        WEQ_ECO_SPEF_FAST=$(CURDIR)/build/signoff-$(MEND_START)-start/parasitics/fast_1p32V_m40C.spef
	$(call eco_round_finish,mend,$(MEND_START),mend128,7.8125)

$(MEND_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory eco-mend

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Synthesis through global placement, held to the floorplan and scan targets,
# with both modes' constraints matched and every endpoint constrained. It
# runs in a build folder of its own with the placer's timing and routability
# modes off, because its checks read the floorplan, pins, chains and
# constraints, not the placement's quality, and those modes took 21 of the 40
# minutes of run r15. The placement of record stays in build/flow.
CI_BUILD_DIR := $(CURDIR)/build/ci
CI_RESULTS   := $(CI_BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/base

ci-flow:
	$(MAKE) --no-print-directory ci-flow-stages BUILD_DIR=$(CI_BUILD_DIR) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SYNTH_FROZEN=

ci-flow-stages: synth
	$(ORFS) floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-floorplan check-constraints CHECK_ODB=$(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	        CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/3_place.odb)

check-constraints:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_func \
	        SIGNOFF_MODE=func CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/3_place.odb)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_shift \
	        SIGNOFF_MODE=shift CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/3_place.odb)

# Setup and hold of a placed database at both corners
placed-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	        CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/3_place.odb) CLOCK_TREE_BUILT=$(or $(CLOCK_TREE_BUILT),0)

# Worst setup slack into each unit, placed
unit-slack:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/unit_slack.tcl RUN_LOG_NAME_STEM=unit_slack \
	        CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/3_place.odb)

# Setup repair on the placed database, to see how far sizing and buffering go
repair-trial:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/repair_trial.tcl RUN_LOG_NAME_STEM=repair_trial \
	        REPAIR_TRIAL_ITERATIONS=$(or $(REPAIR_TRIAL_ITERATIONS),600)

# Trial clock trees on the placed database, then their insertion delay
trial-cts:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/trial_cts.tcl RUN_LOG_NAME_STEM=trial_cts
	$(MAKE) --no-print-directory check-insertion CHECK_ODB=$(RESULTS)/4_trial_cts.odb

# Small picture of the placed database
picture:
	PICTURE_ODB=$(or $(PICTURE_ODB),$(RESULTS)/3_place.odb) PICTURE_PNG=$(or $(PICTURE_PNG),$(BUILD_DIR)/placed.png) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture_run.tcl

# Small copy of the flow's picture of the routed block
routed-picture:
	convert $(REPORTS)/final_routing.webp.png -resize 900x -colors 64 $(or $(PICTURE_PNG),$(BUILD_DIR)/routed.png)

# Density by 100 um bin and each unit's area and centroid
density-map:
	CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/3_place.odb) openroad -no_splash -exit scripts/density_map.tcl

# core_clk insertion delay and skew on a trial or final tree
check-insertion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_insertion.tcl RUN_LOG_NAME_STEM=check_insertion \
	        CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/4_cts.odb)

# Setup, hold and electrical violators of a routed database on the flow's own
# extraction (scripts/routed_timing.tcl), before fill, GDS and sign-off
routed-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/routed_timing.tcl RUN_LOG_NAME_STEM=routed_timing \
	        ROUTED_ODB=$(ROUTED_ODB) ROUTED_SDC=$(or $(ROUTED_SDC),5_route.sdc)

# Every net with pins to join has wires (scripts/check_routed_nets.tcl)
check-routed-nets:
	CHECK_ODB=$(or $(CHECK_ODB),$(ECO_RESULTS)/6_final.odb) openroad -no_splash -exit $(CURDIR)/scripts/check_routed_nets.tcl

# Launch clock path, buffer by buffer, to the clock pins in CLOCK_PATH_SINKS
clock-path:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_path.tcl RUN_LOG_NAME_STEM=clock_path \
	        CHECK_ODB=$(or $(CHECK_ODB),$(RESULTS)/6_final.odb) CLOCK_PATH_SINKS="$(CLOCK_PATH_SINKS)"

clean-flow:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects $(BUILD_DIR)/floorplan.mk

# ------------------------------------------------------------------------------
# Verification and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/wetherby_eq.toml
# Whole sign-off runs take 4 cores: at 14 (run r29's database) and at 8 (run
# r30's) the kernel killed the command for want of memory on a 47 GB machine,
# its own process at 21 GB beside its DRC and LVS tools
SIGNOFF_CORES  ?= 4

# Test inputs, written again from the reference model
cases:
	python3 model/gen_cases.py

check-model:
	python3 model/check_model.py

# Lock, design, testbench and mutants by the sign-off command
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

xprop:
	scripts/xprop.sh

# Registers cleared by hresetn that reach core_clk registers it does not
# clear, on the RTL of RTL_ROOT (this checkout unless set)
check-reset-domains:
	python3 scripts/check_reset_domains.py $(if $(RTL_ROOT),--rtl-root $(RTL_ROOT))

# GMSK survivor records of the trellis, RTL only
trellis-probe:
	scripts/trellis_probe.sh

# Trellis cells by submodule, mapped as the flow maps them (about 9 minutes)
trellis-size:
	TMPDIR=/tmp SIZE_MODE=hier yosys -q -c scripts/trellis_size.tcl

# Shift simulation of every scan chain, on the final netlist unless SCAN_NETLIST is set
scan-shift:
	scripts/scan_shift.sh

# Constraints and taps of the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(or $(EARLY_ODB),$(RESULTS)/3_3_place_gp.odb) -j $(SIGNOFF_CORES) --out build/signoff-early

# The early sign-off runs on the global placement that ci-flow leaves
ci-layout: ci-flow
	$(MAKE) --no-print-directory early EARLY_ODB=$(CI_RESULTS)/3_3_place_gp.odb

# Continuous integration: function, model, four-state reset check, reset
# domain check, trellis probe, and the flow through global placement with its
# own checks and the early sign-off. The function checks and the flow are
# independent, so 'make -j 3 ci' runs them side by side; the flow's own stages
# stay in order.
ci: check-function check-model xprop check-reset-domains trellis-probe ci-layout

# Full sign-off of both revisions: the project's own checks, then the command
signoff: signoff-128 signoff-133

signoff-128: $(REV128_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(REV128_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-insertion CHECK_ODB=$(REV128_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-routed-nets CHECK_ODB=$(REV128_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory xprop
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REV128_RESULTS)/6_final.v SCAN_CHAINS=$(REV128_RESULTS)/scan_chains.txt
	signoff run $(SIGNOFF_CONFIG) -D variant=$(REV128_VARIANT) -j $(SIGNOFF_CORES) --out build/signoff/wetherby_eq
	$(MAKE) --no-print-directory views-128

signoff-133: eco-133
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(ECO133_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-insertion CHECK_ODB=$(ECO133_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-routed-nets CHECK_ODB=$(ECO133_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO133_RESULTS)/6_final.v SCAN_CHAINS=$(ECO133_RESULTS)/scan_chains.txt
	signoff run signoff/wetherby_eq-eco.toml -D start=$(ECO133_START) -j $(SIGNOFF_CORES) --out build/signoff/wetherby_eq-eco
	$(MAKE) --no-print-directory views-133

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, netlist, SPEF and SDC of the final database, and the LEF and one
# Liberty view per corner. Each corner's view is written in a session of its
# own, because with both corners loaded the fast view gets the slow corner's
# clock-to-output times.
VIEWS := $(CURDIR)/build/views

# One folder per revision, named by its variant: REV128_VARIANT (mend128t,
# 128 MHz) and eco133 (133.3 MHz)
views: views-128 views-133

# Each view in a session of its own (flow/write_view.tcl): the Liberty view of
# each corner from the sign-off command's extraction at that corner, without
# the ports' driving cell; the SDC of each mode; the abstract LEF; GDS, the
# netlist and the extraction of each corner as they stand.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# $(1) variant, $(2) sign-off folder of its extraction, $(3) core period
define write_views
	mkdir -p $(VIEWS)/$(1)
	for mode in func shift; do \
	    VIEW_TASK=sdc VIEW_MODE=$$mode VIEW_CORNER=slow_1p08V_125C VIEW_PERIOD=$(3) VIEW_OUT=$(VIEWS)/$(1) \
	    VIEW_ODB=$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(1)/6_final.odb \
	    VIEW_SPEF=$(2)/parasitics/slow_1p08V_125C.spef WEQ_REPO=$(CURDIR) \
	    openroad -no_splash -exit $(CURDIR)/flow/write_view.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    VIEW_TASK=liberty VIEW_CORNER=$$corner VIEW_PERIOD=$(3) VIEW_OUT=$(VIEWS)/$(1) \
	    VIEW_ODB=$(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(1)/6_final.odb \
	    VIEW_SPEF=$(2)/parasitics/$$corner.spef WEQ_REPO=$(CURDIR) \
	    openroad -no_splash -exit $(CURDIR)/flow/write_view.tcl || exit 1; \
	    gzip -c $(2)/parasitics/$$corner.spef > $(VIEWS)/$(1)/wetherby_eq_$$corner.spef.gz || exit 1; \
	done
	cd $(BUILD_DIR)/results/ihp-sg13g2/wetherby_eq/$(1) && cp 6_final.gds $(VIEWS)/$(1)/wetherby_eq.gds && cp 6_final.v $(VIEWS)/$(1)/wetherby_eq.v
endef

# The views read the sign-off run's extraction of each revision
views-128:
	$(call write_views,$(REV128_VARIANT),$(CURDIR)/build/signoff/wetherby_eq,7.8125)

views-133:
	$(call write_views,eco133,$(CURDIR)/build/signoff/wetherby_eq-eco,7.5)
