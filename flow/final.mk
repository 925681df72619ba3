# metal fill
export USE_FILL = 1

# The seal ring is drawn by the kit's generator and the analog corner's abstract by the flow, and
# both are merged into the stream.
export SEAL_GDS = $(OBJECTS_DIR)/sealring.gds
export ADDITIONAL_GDS += $(OBJECTS_DIR)/nerine_analog.gds
