# TOP LEVEL
# yser_fld takes the rake as a hardened block: every stage, synthesis included, reads the
# abstract (LEF and one Liberty view per corner) that the rake flow writes under
# build/rake/abstract.
YSER_FLD_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist

# Every RTL file but rake.sv, whose Liberty view stands in for it. The supply pads start
# their lines with an attribute, which the search for instances does not follow.
yser_fld_RTL = $(RTL_DIR)/fld_pkg.sv \
  $(filter-out $(RTL_DIR)/fld_pkg.sv $(RTL_DIR)/rake.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
yser_fld_NEEDS = $(call stamp,rake,abstract)

yser_fld_MODES := func shift
yser_fld_SLOW_LIBS = \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(YSER_FLD_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
  $(BUILD)/rake/abstract/rake_slow.lib

# Files of each stage. The settings, constraints and library scripts reach every stage.
yser_fld_COMMON = flow/yser_fld/config.mk $(wildcard constraints/yser_fld_*.sdc) \
  $(filter-out flow/lib/gate.tcl flow/lib/abstract.tcl,$(wildcard flow/lib/*.tcl))
yser_fld_FILES.floorplan = $(yser_fld_COMMON) \
  $(addprefix flow/yser_fld/,floorplan.tcl scan_swap.tcl pads.tcl setup.tcl pdn.tcl)
yser_fld_FILES.place = $(yser_fld_COMMON) $(addprefix flow/yser_fld/,place.tcl scan.tcl pads.tcl islands.tcl)
yser_fld_FILES.dplace = $(yser_fld_COMMON) $(addprefix flow/yser_fld/,report.tcl setup.tcl)
yser_fld_FILES.cts = $(yser_fld_COMMON) $(addprefix flow/yser_fld/,clock_pre.tcl clock.tcl shift_hold.tcl sample_tree.tcl)

# Shift-mode hold is repaired after the tree in a session of its own.
yser_fld_AFTER.cts = SHIFT_DESIGN=$(call results,yser_fld)/4_cts.odb RAKE_VIEWS=$(BUILD)/rake/abstract \
  YSER_FLD_SHIFT_SDC=constraints/yser_fld_shift.sdc HOLD_SLACK_MARGIN=0.03 DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  openroad -exit -no_init -threads $(NUM_CORES) flow/yser_fld/shift_hold.tcl > $(BUILD)/yser_fld/logs/ihp-sg13g2/yser_fld/base/4_2_shift_hold.log 2>&1 \
  || { tail -20 $(BUILD)/yser_fld/logs/ihp-sg13g2/yser_fld/base/4_2_shift_hold.log; exit 1; }
yser_fld_FILES.route = $(yser_fld_COMMON) flow/yser_fld/route_pre.tcl flow/yser_fld/route_post.tcl \
  flow/yser_fld/antenna_eco.tcl

# The nets that still break the antenna rule after the flow's route step are repaired by an
# ECO on its database, which the timing ECO then reads.
yser_fld_AFTER.route = cp $(call results,yser_fld)/5_route.odb $(call results,yser_fld)/5_route_drt.odb && \
  ANTENNA_IN=$(call results,yser_fld)/5_route_drt.odb ANTENNA_OUT=$(call results,yser_fld)/5_route_ant.odb \
  ANTENNA_DRC=$(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_4_antenna_drc.rpt FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  openroad -exit -no_init -threads $(NUM_CORES) flow/yser_fld/antenna_eco.tcl > $(BUILD)/yser_fld/logs/ihp-sg13g2/yser_fld/base/5_4_antenna.log 2>&1 \
  || { tail -20 $(BUILD)/yser_fld/logs/ihp-sg13g2/yser_fld/base/5_4_antenna.log; exit 1; }

# TIMING ECO
# A stage between routing and the final one repairs timing on the routed database with its
# own extraction: the functional mode first (slew, capacitance, setup and hold), then shift
# hold, each in a session of its own, and then routes it again. A second pass (eco2) repairs
# and routes once more on the extraction of that route, since routing every net afresh
# lengthens some of them: on yser_fld-route-19 the first pass read -2.359 ns after its
# route, and a second pass on that database -0.383 ns. The final stage reads its database.
#
# A third pass (eco3) repairs what the second pass's route left. Its antenna repair put a
# diode beside the far gate of a 740 um net of the SRAM band's OR tree after the timing
# repair, and the net's slew at slow rose to 2.664 ns against 2.507 (yser_fld-signoff-9);
# no later repair saw it.
yser_fld_STAGES := synth floorplan place dplace cts route eco eco2 eco3 diodes final
yser_fld_previous.eco := route
yser_fld_previous.eco2 := eco
yser_fld_previous.eco3 := eco2
yser_fld_previous.diodes := eco3
yser_fld_previous.final := diodes
yser_fld_result.eco := 5_route_eco.odb
yser_fld_result.eco2 := 5_route_eco2.odb
yser_fld_result.eco3 := 5_route_eco3.odb
yser_fld_result.diodes := 5_route_diodes.odb
yser_fld_FILES.eco = $(yser_fld_COMMON) $(addprefix flow/yser_fld/,timing_eco.tcl eco_common.tcl eco_route.tcl eco_extract.tcl clock_lengths.tcl rake_buffers.tcl)
yser_fld_FILES.eco2 = $(yser_fld_FILES.eco)
yser_fld_FILES.eco3 = $(yser_fld_FILES.eco)
# The last fill takes the plain fill cells from eight sites down, since the wider ones draw
# more Activ (28% of the outline for sg13g2_fill_8, 10% for sg13g2_fill_1), and the core's
# sparse east missed the 25% Activ coverage of AFil.g2 with fill_1 and fill_2 alone
# (yser_fld-signoff-2). Decap cells stay out: placed after routing they can break M1.b.
yser_fld_ECO = RAKE_VIEWS=$(BUILD)/rake/abstract YSER_FLD_DIR=$(CURDIR)/flow/yser_fld FLOW_LIB_DIR=$(CURDIR)/flow/lib \
  DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  HOLD_SLACK_MARGIN=0.05 SHIFT_HOLD_SLACK_MARGIN=0.10 FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
  ECO_REPORT=$(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_5_timing_eco.rpt \
  ECO_CLOCKS=$(call results,yser_fld)/5_5_eco_clocks.txt
yser_fld_ECO_LOGS = $(BUILD)/yser_fld/logs/ihp-sg13g2/yser_fld/base
# $(call yser_fld_eco_step,script,mode,sdc,input,output,log,more settings)
yser_fld_eco_step = $(yser_fld_ECO) $(7) ECO_MODE=$(2) ECO_SDC=constraints/yser_fld_$(3).sdc \
  ECO_IN=$(call results,yser_fld)/$(4) ECO_OUT=$(call results,yser_fld)/$(5) \
  openroad -exit -no_init -threads $(NUM_CORES) flow/yser_fld/$(1).tcl > $(yser_fld_ECO_LOGS)/$(6).log 2>&1 \
  || { tail -20 $(yser_fld_ECO_LOGS)/$(6).log; exit 1; }
# The pass opens with buffers at the rake's long outputs (rake_buffers.tcl), routed in
# sessions of eco_route.tcl, so that the timing repair reads them extracted.
yser_fld_RAKE_BUF = ECO_REPORT=$(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_4_rake_buffers.rpt \
  ECO_CLOCKS=$(call results,yser_fld)/5_4_rake_buf_clocks.txt
yser_fld_AFTER.eco = rm -f $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_5_timing_eco.rpt \
    $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_4_rake_buffers.rpt $(call results,yser_fld)/5_4_rake_buf.odb && \
  $(call yser_fld_eco_step,rake_buffers,func,func,5_route_ant.odb,5_4_rake_buf_placed.odb,5_4_rake_buffers,SCAN_ENABLE_FREE=1 $(yser_fld_RAKE_BUF)) && \
  $(call yser_fld_eco_step,eco_route,func,func,5_4_rake_buf_placed.odb,5_4_rake_buf.odb,5_4_rake_buf_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global $(yser_fld_RAKE_BUF)) && \
  for round in 1 2 3 4; do \
    $(call yser_fld_eco_step,eco_route,func,func,5_4_rake_buf_placed.odb,5_4_rake_buf.odb,5_4_rake_buf_detail_$$round,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=detail ECO_ROUND=$$round ECO_ROUNDS=4 $(yser_fld_RAKE_BUF)); \
    if [ -f $(call results,yser_fld)/5_4_rake_buf.odb ]; then break; fi; \
  done && \
  $(call yser_fld_eco_step,eco_extract,func,func,5_4_rake_buf.odb,,5_5_eco_func_rcx,SCAN_ENABLE_FREE=1 ECO_SPEF=$(call results,yser_fld)/5_5_eco_func.spef) && \
  $(call yser_fld_eco_step,timing_eco,func,func,5_4_rake_buf.odb,5_5_eco_func.odb,5_5_eco_func,SCAN_ENABLE_FREE=1 ECO_SPEF=$(call results,yser_fld)/5_5_eco_func.spef) && \
  $(call yser_fld_eco_step,eco_extract,shift,shift,5_5_eco_func.odb,,5_6_eco_shift_rcx,ECO_SPEF=$(call results,yser_fld)/5_6_eco_shift.spef) && \
  $(call yser_fld_eco_step,timing_eco,shift,shift,5_5_eco_func.odb,5_6_eco_shift.odb,5_6_eco_shift,ECO_SPEF=$(call results,yser_fld)/5_6_eco_shift.spef) && \
  cp $(call results,yser_fld)/5_6_eco_shift.odb $(call results,yser_fld)/5_7_eco_route.odb && \
  rm -f $(call results,yser_fld)/5_route_eco.odb && \
  $(call yser_fld_eco_step,eco_route,func,func,5_7_eco_route.odb,5_route_eco.odb,5_7_eco_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global) && \
  for round in 1 2 3 4; do \
    $(call yser_fld_eco_step,eco_route,func,func,5_7_eco_route.odb,5_route_eco.odb,5_7_eco_detail_$$round,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=detail ECO_ROUND=$$round ECO_ROUNDS=4); \
    if [ -f $(call results,yser_fld)/5_route_eco.odb ]; then break; fi; \
  done && \
  cp $(call results,yser_fld)/5_route_eco.odb $(call results,yser_fld)/5_route.odb

yser_fld_ECO2_REPORT = ECO_REPORT=$(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_8_timing_eco2.rpt \
  ECO_CLOCKS=$(call results,yser_fld)/5_8_eco2_clocks.txt
yser_fld_AFTER.eco2 = rm -f $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_8_timing_eco2.rpt && \
  $(call yser_fld_eco_step,eco_extract,func,func,5_route_eco.odb,,5_8_eco2_func_rcx,SCAN_ENABLE_FREE=1 $(yser_fld_ECO2_REPORT) ECO_SPEF=$(call results,yser_fld)/5_8_eco2_func.spef) && \
  $(call yser_fld_eco_step,timing_eco,func,func,5_route_eco.odb,5_8_eco2_func.odb,5_8_eco2_func,SCAN_ENABLE_FREE=1 $(yser_fld_ECO2_REPORT) ECO_SPEF=$(call results,yser_fld)/5_8_eco2_func.spef) && \
  $(call yser_fld_eco_step,eco_extract,shift,shift,5_8_eco2_func.odb,,5_9_eco2_shift_rcx,$(yser_fld_ECO2_REPORT) ECO_SPEF=$(call results,yser_fld)/5_9_eco2_shift.spef) && \
  $(call yser_fld_eco_step,timing_eco,shift,shift,5_8_eco2_func.odb,5_9_eco2_shift.odb,5_9_eco2_shift,$(yser_fld_ECO2_REPORT) ECO_SPEF=$(call results,yser_fld)/5_9_eco2_shift.spef) && \
  cp $(call results,yser_fld)/5_9_eco2_shift.odb $(call results,yser_fld)/5_10_eco2_route.odb && \
  rm -f $(call results,yser_fld)/5_route_eco2.odb && \
  $(call yser_fld_eco_step,eco_route,func,func,5_10_eco2_route.odb,5_route_eco2.odb,5_10_eco2_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global $(yser_fld_ECO2_REPORT)) && \
  for round in 1 2 3 4; do \
    $(call yser_fld_eco_step,eco_route,func,func,5_10_eco2_route.odb,5_route_eco2.odb,5_10_eco2_detail_$$round,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=detail ECO_ROUND=$$round ECO_ROUNDS=4 $(yser_fld_ECO2_REPORT)); \
    if [ -f $(call results,yser_fld)/5_route_eco2.odb ]; then break; fi; \
  done && \
  cp $(call results,yser_fld)/5_route_eco2.odb $(call results,yser_fld)/5_route.odb

yser_fld_ECO3_REPORT = ECO_REPORT=$(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_11_timing_eco3.rpt \
  ECO_CLOCKS=$(call results,yser_fld)/5_11_eco3_clocks.txt
yser_fld_AFTER.eco3 = rm -f $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_11_timing_eco3.rpt && \
  $(call yser_fld_eco_step,eco_extract,func,func,5_route_eco2.odb,,5_11_eco3_func_rcx,SCAN_ENABLE_FREE=1 $(yser_fld_ECO3_REPORT) ECO_SPEF=$(call results,yser_fld)/5_11_eco3_func.spef) && \
  $(call yser_fld_eco_step,timing_eco,func,func,5_route_eco2.odb,5_11_eco3_func.odb,5_11_eco3_func,SCAN_ENABLE_FREE=1 $(yser_fld_ECO3_REPORT) ECO_SPEF=$(call results,yser_fld)/5_11_eco3_func.spef) && \
  $(call yser_fld_eco_step,eco_extract,shift,shift,5_11_eco3_func.odb,,5_12_eco3_shift_rcx,$(yser_fld_ECO3_REPORT) ECO_SPEF=$(call results,yser_fld)/5_12_eco3_shift.spef) && \
  $(call yser_fld_eco_step,timing_eco,shift,shift,5_11_eco3_func.odb,5_12_eco3_shift.odb,5_12_eco3_shift,$(yser_fld_ECO3_REPORT) ECO_SPEF=$(call results,yser_fld)/5_12_eco3_shift.spef) && \
  cp $(call results,yser_fld)/5_12_eco3_shift.odb $(call results,yser_fld)/5_13_eco3_route.odb && \
  rm -f $(call results,yser_fld)/5_route_eco3.odb && \
  $(call yser_fld_eco_step,eco_route,func,func,5_13_eco3_route.odb,5_route_eco3.odb,5_13_eco3_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global $(yser_fld_ECO3_REPORT)) && \
  for round in 1 2 3 4; do \
    $(call yser_fld_eco_step,eco_route,func,func,5_13_eco3_route.odb,5_route_eco3.odb,5_13_eco3_detail_$$round,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=detail ECO_ROUND=$$round ECO_ROUNDS=4 $(yser_fld_ECO3_REPORT)); \
    if [ -f $(call results,yser_fld)/5_route_eco3.odb ]; then break; fi; \
  done && \
  cp $(call results,yser_fld)/5_route_eco3.odb $(call results,yser_fld)/5_route.odb

# DIODES AT THE RAKE'S OUTPUT BUFFERS
# Two of the buffers at the rake's outputs became the strict antenna deck's failing gates
# (ratio 387.9 and 370.5 on Metal4, yser_fld-eco-10): the Metal4 that counts lies at the
# rake's pin. A stage after the third pass puts a diode at each such pin, in a band of the
# rake's halo opened for them, and routes the short nets again (rake_diodes.tcl).
#
# DIODES AT GATES OVER THE STRICT ESTIMATE
# The same stage puts a diode beside every gate input pin whose ratio, as gate_antennas.py
# estimates the strict deck on the routed database, is above 150 (three quarters of the
# Ant.b limit of 200), and routes those nets again (gate_diodes.tcl). The router's check had
# passed gates that the strict deck put at 200 to 202.3, since it counts neither the metal
# inside a cell or an SRAM behind an input pin nor a diffusion's layer as the deck does. A
# net routed again can expose another of its gates, so the estimate runs on the route, and a
# second round protects what it lists. The stage fails if a gate pin is then still at or
# above the limit.
yser_fld_DIODES = ECO_REPORT=$(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_14_rake_diodes.rpt \
  ECO_CLOCKS=$(call results,yser_fld)/5_14_rake_diodes_clocks.txt
yser_fld_GATE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(YSER_FLD_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
# $(call yser_fld_gate_antennas,database,name of report and log,more arguments)
yser_fld_gate_antennas = openroad -python -no_init -threads 1 flow/yser_fld/gate_antennas.py \
  --db $(call results,yser_fld)/$(1) --lef $(yser_fld_GATE_LEFS) --threshold 150 \
  --report $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/$(2).rpt $(3) > $(yser_fld_ECO_LOGS)/$(2).log 2>&1 \
  || { tail -20 $(yser_fld_ECO_LOGS)/$(2).log; exit 1; }
# $(call yser_fld_diodes_route,placed database,log prefix): to 5_route_diodes.odb
yser_fld_diodes_route = \
  $(call yser_fld_eco_step,eco_route,func,func,$(1),5_route_diodes.odb,$(2)_global,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=global $(yser_fld_DIODES)) && \
  for round in 1 2 3 4; do \
    $(call yser_fld_eco_step,eco_route,func,func,$(1),5_route_diodes.odb,$(2)_detail_$$round,SCAN_ENABLE_FREE=1 ECO_ROUTE_STEP=detail ECO_ROUND=$$round ECO_ROUNDS=4 $(yser_fld_DIODES)); \
    if [ -f $(call results,yser_fld)/5_route_diodes.odb ]; then break; fi; \
  done
yser_fld_FILES.diodes = $(yser_fld_COMMON) $(addprefix flow/yser_fld/,rake_diodes.tcl gate_diodes.tcl gate_antennas.py eco_common.tcl eco_route.tcl clock_lengths.tcl)
yser_fld_AFTER.diodes = rm -f $(BUILD)/yser_fld/reports/ihp-sg13g2/yser_fld/base/5_14_rake_diodes.rpt $(call results,yser_fld)/5_route_diodes.odb \
    $(call results,yser_fld)/5_14_gate_antennas.txt $(call results,yser_fld)/5_14_gate_antennas_2.txt && \
  $(call yser_fld_gate_antennas,5_route_eco3.odb,5_14_gate_antennas,--list $(call results,yser_fld)/5_14_gate_antennas.txt) && \
  $(call yser_fld_eco_step,rake_diodes,func,func,5_route_eco3.odb,5_14_rake_diodes_placed.odb,5_14_rake_diodes,SCAN_ENABLE_FREE=1 $(yser_fld_DIODES) GATE_ANTENNA_LIST=$(call results,yser_fld)/5_14_gate_antennas.txt) && \
  $(call yser_fld_diodes_route,5_14_rake_diodes_placed.odb,5_14_rake_diodes) && \
  $(call yser_fld_gate_antennas,5_route_diodes.odb,5_14_gate_antennas_2,--list $(call results,yser_fld)/5_14_gate_antennas_2.txt) && \
  if [ -s $(call results,yser_fld)/5_14_gate_antennas_2.txt ]; then \
    mv $(call results,yser_fld)/5_route_diodes.odb $(call results,yser_fld)/5_14_gate_diodes_in.odb && \
    $(call yser_fld_eco_step,gate_diodes,func,func,5_14_gate_diodes_in.odb,5_14_gate_diodes_placed.odb,5_14_gate_diodes,SCAN_ENABLE_FREE=1 $(yser_fld_DIODES) GATE_ANTENNA_LIST=$(call results,yser_fld)/5_14_gate_antennas_2.txt) && \
    $(call yser_fld_diodes_route,5_14_gate_diodes_placed.odb,5_14_gate_diodes); \
  fi && \
  $(call yser_fld_gate_antennas,5_route_diodes.odb,5_14_gate_antennas_routed,--fail-above 200) && \
  cp $(call results,yser_fld)/5_route_diodes.odb $(call results,yser_fld)/5_route.odb

yser_fld_FILES.final = $(yser_fld_COMMON)

BLOCKS += yser_fld

# The synthesized netlist, where CI's early sign-off of the top reads it.
$(BUILD)/yser_fld/ci/synth.v: $(call stamp,yser_fld,synth)
	@mkdir -p $(@D)
	cp $(call results,yser_fld)/1_2_yosys.v $@

synth-yser_fld: $(BUILD)/yser_fld/ci/synth.v
