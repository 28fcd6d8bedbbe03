# vor_top: the repacker's own logic and descriptor queue around four hardened slices

export DESIGN_NAME := vor_top
export VERILOG_FILES := rtl/vor_pkg.sv rtl/vor_clock_gate.sv rtl/vor_sync.sv rtl/vor_sram_256x34.sv \
                        rtl/vor_slice.sv $(sort $(wildcard rtl/vor_top*.sv))
export SYNTH_BLACKBOXES := vor_slice
export SYNTH_RESETS :=
export SDC_FILE := constraints/vor_top.func.sdc
SDC_INCLUDES := constraints/vor_top.shared.sdc

export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# signals up to M7, with M8 and M9 left to the supply mesh
export MAX_ROUTING_LAYER := M7
