# vor_top: the repacker's own logic and descriptor queue around four hardened slices

export DESIGN_NAME := vor_top
export VERILOG_FILES := rtl/vor_pkg.sv rtl/vor_clock_gate.sv rtl/vor_sync.sv rtl/vor_sram_256x34.sv \
                        rtl/vor_slice.sv $(sort $(wildcard rtl/vor_top*.sv))
export SYNTH_BLACKBOXES := vor_slice
export SYNTH_RESETS :=
export SDC_FILE := constraints/vor_top.func.sdc
SDC_INCLUDES := constraints/vor_top.shared.sdc

export ADDITIONAL_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# signals up to M7, with M8 and M9 left to the supply mesh
export MAX_ROUTING_LAYER := M7

# slices: the abstract views of the hardened slice
SLICE_VIEWS := $(BUILD_ROOT)/vor_slice/abstract
export SLICE_LEF := $(SLICE_VIEWS)/vor_slice.lef
export SLICE_LIB_SLOW := $(SLICE_VIEWS)/vor_slice_slow.lib
export SLICE_LIB_TYPICAL := $(SLICE_VIEWS)/vor_slice_typical.lib
export SLICE_LIB_FAST := $(SLICE_VIEWS)/vor_slice_fast.lib
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(SLICE_LEF)

# floorplan: bands are the least heights north and south of the slices, in
# um; the other widths are in um too
export CORE_MARGIN := 2.16
export FLOORPLAN_BANDS := 5 80
export SLICE_CHANNEL := 10
export PLAIN_CHANNEL_MAX := 12
export PIN_CHANNEL := 12
export MACRO_HALO := 1.08
export SO_OUT_BAND := 6
export PIPE_BAND := 16
export REGION_DENSITY := 0.5
export SETUP_PORT_SPAN := 160
export TAP_DISTANCE := 30
export IO_PLACER_H := M4
export IO_PLACER_V := M5

# power grid: pitches of the VDD and VSS strap pairs, in um; bumps at the
# array pitch with pads of BUMP_PAD um
export PDN_STRAP_PITCH := 5.4
export PDN_M7_PITCH := 10.8
export PDN_MESH_PITCH := 10
export BUMP_PITCH := 40
export BUMP_PAD := 16

# placement: the top's own chains are the first TOP_CHAINS scan ports, and
# their ports stand on the west edge; the SM ports keep a fast buffer for
# the top's 30 ps share of their paths
export PLACE_DENSITY := 0.60
export SCAN_CHAIN_MAX := 800
export SCAN_CHAINS := $(shell sed -n 's/.*TOP_CHAINS = \([0-9]*\);/\1/p' rtl/vor_pkg.sv)
export SCAN_PORT_EDGE := west
export SCAN_END_EXCLUDE := *sync.stage1*
export SM_PORT_BUFFER := BUFx4f_ASAP7_75t_SL

# pictures: wide enough that single cells show
export IMAGE_WIDTH := 4000
