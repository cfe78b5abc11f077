export DESIGN = redondo_ppe
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS = 8

# libraries at the slow corner
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
lib_file = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_SS_nldm_2*.lib*))

# Regular threshold is read first, so that it gives the flops and clock buffers.
export THRESHOLDS = RVT LVT SLVT
export CELL_LIBS = $(foreach vt,$(THRESHOLDS),$(foreach group,$(CELL_GROUPS),$(call lib_file,$(group),$(vt))))
export MACROS = fakeregfile_128x64 fakeregfile_32x46
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export LIB_FILES = $(CELL_LIBS) $(MACRO_LIBS)

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export LEF_FILES = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export RC_FILE = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# constraints
export SDC_FUNC = constraints/redondo_ppe_func.sdc
export SDC_SHIFT = constraints/redondo_ppe_shift.sdc

# cells kept out of every stage
# The scan flops of the kit have only QN, so DFFHQx4 (Q output, no scan twin) is kept out, as are falling-edge flops.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ*

# synthesis, which leaves the scan flops to the swap after the floorplan
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

# scan flop for each synthesized flop, by name prefix
export SCAN_TWINS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_ENABLE_PORT = scan_en
export ASYNC_STAGES = *reset_sync*stage*

# floorplan
export SITE = asap7sc7p5t
export CORE_UTILIZATION = 46
export DIE_ASPECT = 2
export CORE_MARGIN = 2.16
# core size in um, frozen with the RTL at commit b30ceeb (46% of its scan-flop area and the macros);
# empty sizes it from the netlist
export CORE_WIDTH = 250.56
export CORE_HEIGHT = 123.12

# regions from west to east, in um
export INGRESS_WIDTH = 15
export EGRESS_WIDTH = 28
export ENGINE_UTILIZATION = 60
export ENGINE_CELLS = *u_engine*
export INGRESS_CELLS = u_ingress.* u_control.* u_ring_node.* u_*reset_sync.*
export EGRESS_CELLS = u_egress.* u_delay_line.*
export COUNTER_BANKS = *u_counter_table*u_bank*
export POLICER_BANKS = *u_policer_table*u_bank*
export LINE_RAMS = *u_delay_line*u_line_ram*
export MACRO_HALO = 1.08
export HOLD_BUFFERS_PER_PIN = 5
export HOLD_BUFFER = BUFx2_ASAP7_75t_R
export CHANNEL_FILL = 50

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_PIN_LAYER = M4

# power grid
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export POWER_NET = VDD
export GROUND_NET = VSS

# placement
export PLACE_DENSITY = 0.64
export PLACE_SEED = 1

# Spare cells go by this one name pattern, which the scan stitch, the clock-tree stage and the floorplan
# check leave out. Only the 1,200 MHz grade has them (SPARE_GROUP below). The empty default is set here
# because the grade's make exports its list to the release 1.1 build that it starts.
export SPARE_CELLS = spare_*
export SPARE_GROUP =

# Speed grade. 1062 is release 1.1 at 1,062.5 MHz: release 1.0 laid out from its own RTL, then the
# functional ECO of release 1.1's RTL (mk/eco.mk). 1200 is the 1,200 MHz grade: the current RTL laid out
# anew with the grade's constraints, in its own build folder, on release 1.1's outline and with the pins
# of release 1.1's abstract. Every stage script is the same for both.
GRADE ?= 1062
ifeq ($(filter $(GRADE),1062 1200),)
$(error GRADE is 1062 or 1200, not $(GRADE))
endif
DESIGN_JSON = design.json
FINAL_STAGE = eco_final
LAYOUT_PICTURE = runs/layout.png
export PIN_LEF =
ifeq ($(GRADE),1200)
DESIGN_JSON = design_$(GRADE).json
LAYOUT_PICTURE = runs/layout_$(GRADE).png
BUILD = build/$(DESIGN)_$(GRADE)
SIGNOFF_CONFIG = signoff/$(DESIGN)_$(GRADE).toml
export SDC_FUNC = constraints/$(DESIGN)_$(GRADE)_func.sdc
export SDC_SHIFT = constraints/$(DESIGN)_$(GRADE)_shift.sdc
export PIN_LEF = views/$(DESIGN).lef

# Spare groups of release 2.2, made at detailed placement. Logic spares are SLVT, since a change in metal
# can neither resize a cell nor change its threshold. Pitches in um: the engine ring's grid (also below
# and above the delay line), the clusters' grid and the ingress and egress columns.
export SPARE_GROUP = SDFHx1_ASAP7_75t_R:2 INVx2_ASAP7_75t_SL:2 BUFx4_ASAP7_75t_SL:2 NAND2x1_ASAP7_75t_SL:2 \
  NOR2x1_ASAP7_75t_SL:2 AOI22x1_ASAP7_75t_SL:1 OAI22x1_ASAP7_75t_SL:1 AO22x1_ASAP7_75t_SL:1 XOR2x1_ASAP7_75t_SL:1 \
  TIELOx1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_RING_PITCH = 12 12
export SPARE_BAND_PITCH = 25 20
export SPARE_STRIP_PITCH = 10
export SPARE_MOVE_LIMIT = 3

# what a spare select costs the worst update endpoints
export SPARE_SELECT = AO22x1_ASAP7_75t_SL
export WHATIF_ENDPOINTS = 5
SPARE_SETTINGS = SPARE_TIE_LOW SPARE_RING_PITCH SPARE_BAND_PITCH SPARE_STRIP_PITCH SPARE_MOVE_LIMIT \
  COUNTER_BANKS POLICER_BANKS LINE_RAMS MACRO_HALO
SPARE_SCRIPTS = flow/spares.tcl flow/spares_fixed.tcl

# Release 2.3 is release 2.2's finished layout changed in metal at these endpoints: the saturation flag
# of each engine's refill, and the bits of the revision word in the control's result register.
FINAL_STAGE = metal
export METAL_PATCH = $(BUILD)/metal_patch/patch.txt
SPARES_USED = $(BUILD)/metal_patch/spares_used.tsv
METAL_ENDPOINTS = *.u_refill.product_saturated/D u_control.command_result[0]/D u_control.command_result[1]/D \
  u_control.command_result[9]/D
ECO_HOLD_PORTS = scan_en scan_mode
ECO_IGNORE_PORTS = scan_out*
endif
