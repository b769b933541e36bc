# Layout pictures of the routed levels, committed under runs/

PICTURE_DIR := $(BUILD)/pictures

.PHONY: lane-picture top-picture

# Databases to draw, the routed ones unless given
LANE_PICTURE_DB ?= $(LANE_RESULTS)/6_final.odb
TOP_PICTURE_DB ?= $(TOP_RESULTS)/6_final.odb

# Draw the lane, coloured by unit
lane-picture:
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(LANE_PICTURE_DB) PICTURE_BOXES=$(PICTURE_DIR)/sgr_lane.boxes \
		openroad -exit -no_splash scripts/layout_picture.tcl
	PICTURE_BOXES=$(PICTURE_DIR)/sgr_lane.boxes PICTURE_PNG=runs/sgr_lane.png PICTURE_PIXELS=300 \
		$(PYTHON_EXE) scripts/layout_picture.py

# Draw the top, coloured by unit, with the lanes and SRAMs as macros
top-picture:
	mkdir -p $(PICTURE_DIR)
	PICTURE_DB=$(TOP_PICTURE_DB) PICTURE_BOXES=$(PICTURE_DIR)/sgr_top.boxes \
		openroad -exit -no_splash scripts/layout_picture.tcl
	PICTURE_BOXES=$(PICTURE_DIR)/sgr_top.boxes PICTURE_PNG=runs/sgr_top.png PICTURE_PIXELS=600 \
		$(PYTHON_EXE) scripts/layout_picture.py
