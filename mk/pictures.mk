# Layout pictures of the routed levels, committed under runs/

PICTURE_DIR := $(BUILD)/pictures

.PHONY: lane-picture top-picture

# Draw the routed lane, coloured by unit
lane-picture:
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(LANE_RESULTS)/6_final.odb PICTURE_BOXES=$(PICTURE_DIR)/sgr_lane.boxes \
		openroad -exit -no_splash scripts/layout_picture.tcl
	PICTURE_BOXES=$(PICTURE_DIR)/sgr_lane.boxes PICTURE_PNG=runs/sgr_lane.png PICTURE_PIXELS=300 \
		$(PYTHON_EXE) scripts/layout_picture.py

# Draw the routed top, coloured by unit, with the lanes and SRAMs as macros
top-picture:
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(TOP_RESULTS)/6_final.odb PICTURE_BOXES=$(PICTURE_DIR)/sgr_top.boxes \
		openroad -exit -no_splash scripts/layout_picture.tcl
	PICTURE_BOXES=$(PICTURE_DIR)/sgr_top.boxes PICTURE_PNG=runs/sgr_top.png PICTURE_PIXELS=600 \
		$(PYTHON_EXE) scripts/layout_picture.py
