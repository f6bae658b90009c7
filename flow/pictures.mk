# PICTURES
# The routed layouts from their merged GDS before fill, with the routing layers and the supply taps' layer shown.
PICTURE_LAYERS := Metal2.drawing,Metal3.drawing,Metal4.drawing,TopMetal2.drawing
PICTURES := $(BUILD)/pictures/dse_top_routed.png $(BUILD)/pictures/dse_lane_routed.png

.PHONY: pictures
pictures: $(PICTURES)

$(BUILD)/pictures/dse_top_routed.png: $(BUILD)/dse_top/final/dse_top_unfilled.gds
$(BUILD)/pictures/dse_lane_routed.png: $(BUILD)/dse_lane/final/dse_lane_unfilled.gds
$(PICTURES): scripts/picture_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/picture_gds.py $(filter %.gds,$^) $(PLATFORM)/sg13g2.lyp $@ 1000 $(PICTURE_LAYERS)
