# Layout targets of the top, on the shared rules of mk/flow.mk

.PHONY: top-floorplan top-pdn top-place top-cts top-groute top-route top-gds top-eco top-picture top-final-picture top-check top-slack top-clean

top-floorplan top-pdn top-place top-cts top-groute top-route top-gds top-eco top-picture top-final-picture top-check top-slack:
	@$(MAKE) --no-print-directory -f tools/tools.mk -f mk/flow.mk -f mk/flow_top.mk LEVEL=vor_top do-$(@:top-%=%)

top-clean:
	rm -rf $(BUILD_ROOT)/vor_top

# The top's own settings, and the slices' views, count among each stage's inputs.
ifeq ($(LEVEL),vor_top)
FLOORPLAN_SETTINGS += SLICE_CHANNEL SO_OUT_BAND PIPE_BAND REGION_DENSITY SETUP_PORT_SPAN
$(STAMPS)/floorplan: $(SLICE_LEF) $(BLOCK_LIB_SLOW)

PDN_SETTINGS += PDN_M7_PITCH PDN_MESH_PITCH PDN_MESH_WIDTH BUMP_PITCH BUMP_PAD

PLACE_SETTINGS += SCAN_CHAINS SCAN_PORT_EDGE SCAN_END_EXCLUDE SM_PORT_BUFFER
$(STAMPS)/place: $(BLOCK_LIB_SLOW)

CTS_SETTINGS += CTS_CLONE_GATES LATE_GATE_INPUTS LATE_GATE_CELL LATE_GATE_TRUNK CLOCK_GATE_CELLS \
                CLOCK_BUFFER_CELLS CTS_PORT_SKEW CTS_PORT_SKEW_ROUNDS SLICE_DESIGN SLICE_CLOCK_TOLERANCE
$(STAMPS)/cts $(STAMPS)/groute $(STAMPS)/route: $(BLOCK_LIB_SLOW) $(BLOCK_LIB_FAST)
$(STAMPS)/cts: $(SLICE_CLOCK_REPORT)
ECO_SETTINGS += ECO_SHIFT_SDC ECO_SHIFT_HOLD_MARGIN
$(STAMPS)/eco: $(BLOCK_LIB_SLOW) $(BLOCK_LIB_TYPICAL) $(BLOCK_LIB_FAST) $(ECO_SHIFT_SDC)

$(STAMPS)/gds $(STAMPS)/gds_eco: $(SLICE_GDS)

$(STAMPS)/picture_4_place $(STAMPS)/picture_6_final: $(SLICE_LEF) $(FLOW_LEVEL_DIR)/config.mk
endif
