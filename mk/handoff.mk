# Hand-off views of sgr_lane and sgr_top

HANDOFF_DIR ?= $(abspath $(BUILD))/handoff
HANDOFF_SIGNOFF = $(abspath $(BUILD))/signoff
HANDOFF_THREADS ?= 1
HANDOFF_WORK = $(abspath $(BUILD))/handoff_work
HANDOFF_CORNERS = slow typical fast

# Each session of the top loads all of it, 5 to 10 GB
HANDOFF_MEMORY_GB ?= 15
check_memory = available=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	if [ $$available -lt $(HANDOFF_MEMORY_GB) ]; then \
		echo "handoff: $$available GB available, $(HANDOFF_MEMORY_GB) GB needed for a session of the full top"; exit 1; \
	fi

LANE_HANDOFF = $(HANDOFF_DIR)/sgr_lane
TOP_HANDOFF = $(HANDOFF_DIR)/sgr_top
LANE_HANDOFF_FILES = $(addprefix $(LANE_HANDOFF)/sgr_lane,.gds .lef .v .func.sdc .shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/sgr_top,.gds .lef .v .func.sdc .shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# Build the views, read them back, then write the manifest
handoff: $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	rm -f $(HANDOFF_DIR)/MANIFEST
	$(MAKE) --no-print-directory handoff-check
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --build $(BUILD) --write

# Copy the lane as the top was built and signed with it, and the top's GDS,
# netlist and constraints
copy = @mkdir -p $(@D) && cp $< $@ && echo "handoff: $@ from $<"

$(LANE_HANDOFF)/sgr_lane.gds: $(LANE_RESULTS)/6_final.gds ; $(copy)
$(LANE_HANDOFF)/sgr_lane.v: $(LANE_RESULTS)/6_final.v ; $(copy)
$(LANE_HANDOFF)/sgr_lane.lef: $(LANE_VIEWS)/sgr_lane.lef ; $(copy)
$(LANE_HANDOFF)/sgr_lane_%.lib: $(LANE_VIEWS)/sgr_lane_%.lib ; $(copy)
$(LANE_HANDOFF)/sgr_lane.%.sdc: constraints/sgr_lane.%.sdc ; $(copy)
$(TOP_HANDOFF)/sgr_top.gds: $(TOP_RESULTS)/6_final.gds ; $(copy)
$(TOP_HANDOFF)/sgr_top.v: $(TOP_RESULTS)/6_final.v ; $(copy)
$(TOP_HANDOFF)/sgr_top.%.sdc: constraints/sgr_top.%.sdc ; $(copy)

# Take sign-off's parasitics of the same layout, all corners at once
$(LANE_HANDOFF)/%_slow.spef $(LANE_HANDOFF)/%_typical.spef $(LANE_HANDOFF)/%_fast.spef: \
		$(LANE_RESULTS)/6_final.odb $(HANDOFF_SIGNOFF)/sgr_lane/parasitics/SS.spef
	python3 scripts/handoff_parasitics.py $* $< $(HANDOFF_SIGNOFF)/$* $(@D)

$(TOP_HANDOFF)/%_slow.spef $(TOP_HANDOFF)/%_typical.spef $(TOP_HANDOFF)/%_fast.spef: \
		$(TOP_RESULTS)/6_final.odb $(HANDOFF_SIGNOFF)/sgr_top/parasitics/SS.spef
	python3 scripts/handoff_parasitics.py $* $< $(HANDOFF_SIGNOFF)/$* $(@D)

$(HANDOFF_SIGNOFF)/%/parasitics/SS.spef:
	@echo "handoff: $@ is missing; run make signoff first"; exit 1

# Write the top's model at each corner and its abstract, one session a
# corner, in the manner of the lane's views (flow/scripts/write_views.tcl).
# The flow lists no typical corner for the top, so the model's typical
# Liberty list is given here. The abstract leaves the reserved M7 stripes
# free and has its supply pins on M9, the top grid's pin layer.
TOP_SUPPLY_LAYER = M9
TOP_M7_RESERVED_PITCH = $(shell sed -n 's/^export M7_RESERVED_PITCH *= *//p' flow/sgr_top/config.mk)
TOP_HANDOFF_VIEW = $(TOP_ORFS) DONT_USE_CELLS="$(DONT_USE_BASE)" NUM_CORES=$(HANDOFF_THREADS) \
	WORK_HOME=$(HANDOFF_WORK)/sgr_top TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(LANE_VIEWS)/sgr_lane_typical.lib' \
	run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl SGR_ODB=$(TOP_RESULTS)/6_final.odb SGR_VIEWS=$(TOP_HANDOFF) \
	SGR_ABSTRACT_TCL=$(CURDIR)/flow/scripts/handoff_abstract.tcl SGR_SUPPLY_LAYER=$(TOP_SUPPLY_LAYER)

$(TOP_HANDOFF)/sgr_top.lef: $(TOP_HANDOFF)/sgr_top_slow.lib

$(TOP_HANDOFF)/sgr_top_slow.lib: $(TOP_RESULTS)/6_final.odb $(TOP_HANDOFF)/sgr_top_slow.spef $(LANE_VIEWS)/sgr_lane_fast.lib
	@$(check_memory)
	$(TOP_HANDOFF_VIEW) RUN_LOG_NAME_STEM=handoff_views_slow SGR_CORNER=slow SGR_SPEF=$(TOP_HANDOFF)/sgr_top_slow.spef \
		|| { rm -f $@ $(TOP_HANDOFF)/sgr_top.lef; exit 1; }

$(TOP_HANDOFF)/sgr_top_typical.lib: $(TOP_HANDOFF)/sgr_top_slow.lib $(TOP_HANDOFF)/sgr_top_typical.spef
	@$(check_memory)
	$(TOP_HANDOFF_VIEW) RUN_LOG_NAME_STEM=handoff_views_typical SGR_CORNER=typical SGR_SPEF=$(TOP_HANDOFF)/sgr_top_typical.spef \
		|| { rm -f $@; exit 1; }

$(TOP_HANDOFF)/sgr_top_fast.lib: $(TOP_HANDOFF)/sgr_top_typical.lib $(TOP_HANDOFF)/sgr_top_fast.spef
	@$(check_memory)
	$(TOP_HANDOFF_VIEW) RUN_LOG_NAME_STEM=handoff_views_fast SGR_CORNER=fast SGR_SPEF=$(TOP_HANDOFF)/sgr_top_fast.spef \
		|| { rm -f $@; exit 1; }

# Read every view of a hand-off folder back: the files first, then the
# abstract and models, the netlist with its parasitics and constraints in
# OpenROAD, one level at a time, and the GDS in klayout
HANDOFF_READBACK = run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_readback.tcl NUM_CORES=$(HANDOFF_THREADS) SGR_HANDOFF=$(HANDOFF_DIR) \
	SGR_CELL_LEFS='$$(SC_LEF) $$(filter $$(PLATFORM_DIR)/lef/asap7sc7p5t_%,$$(ADDITIONAL_LEFS))'
LANE_READBACK = $(LANE_ORFS) WORK_HOME=$(HANDOFF_WORK)/sgr_lane $(HANDOFF_READBACK) SGR_LEVEL=sgr_lane SGR_MACRO_LEFS= SGR_MACRO_LIBS=
TOP_READBACK = $(TOP_ORFS) WORK_HOME=$(HANDOFF_WORK)/sgr_top $(HANDOFF_READBACK) SGR_LEVEL=sgr_top \
	SGR_MACRO_LEFS='$$(SRAM_LEF) $(LANE_HANDOFF)/sgr_lane.lef' SGR_MACRO_LIBS='$$(SRAM_LIB) $(LANE_HANDOFF)/sgr_lane_slow.lib'

handoff-check:
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --build $(BUILD)
	$(LANE_READBACK) RUN_LOG_NAME_STEM=handoff_readback_views SGR_READBACK=views
	$(LANE_READBACK) RUN_LOG_NAME_STEM=handoff_readback_design SGR_READBACK=design
	$(TOP_READBACK) RUN_LOG_NAME_STEM=handoff_readback_views SGR_READBACK=views
	@$(check_memory)
	$(TOP_READBACK) RUN_LOG_NAME_STEM=handoff_readback_design SGR_READBACK=design
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)

# The check must fail on a hand-off folder without the top's abstract, on one
# with an empty lane netlist, and on one whose lane abstract is cut short. The
# abstract's own check must fail on the top's abstract as the writer gives it,
# with M7 obstructed over the whole block, and on the hand-off abstract when
# the chip is taken to connect its supplies on M8. The parasitics must be
# refused when sign-off recorded another database than the one handed off.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_ABSTRACT = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(HANDOFF_BAD).tcl
handoff-bad: $(LANE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	@for case in missing empty unreadable; do \
		rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) && cp -al $(LANE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF_BAD)/ || exit 1; \
		case $$case in \
		missing) rm $(HANDOFF_BAD)/sgr_top/sgr_top.lef; \
			expected="view sgr_top/sgr_top.lef is missing";; \
		empty) rm $(HANDOFF_BAD)/sgr_lane/sgr_lane.v; touch $(HANDOFF_BAD)/sgr_lane/sgr_lane.v; \
			expected="view sgr_lane/sgr_lane.v is empty";; \
		unreadable) rm $(HANDOFF_BAD)/sgr_lane/sgr_lane.lef; head -c 20000 $(LANE_HANDOFF)/sgr_lane.lef > $(HANDOFF_BAD)/sgr_lane/sgr_lane.lef; \
			expected="ERROR ODB-0292";; \
		esac; \
		echo "handoff-bad: checking the $$case case"; \
		if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_BAD) > $(HANDOFF_BAD).$$case.log 2>&1; then \
			echo "handoff-bad: FAIL, the check passed the $$case case"; exit 1; \
		fi; \
		grep -q "$$expected" $(HANDOFF_BAD).$$case.log || { echo "handoff-bad: FAIL, no \"$$expected\" in $(HANDOFF_BAD).$$case.log"; exit 1; }; \
		echo "handoff-bad: PASS, the check stopped on the $$case case: $$(grep -m 1 -o "[^]]*$$expected.*" $(HANDOFF_BAD).$$case.log)"; \
	done
	@$(check_memory)
	@for case in whole_m7 supply_m8; do \
		echo "handoff-bad: checking the $$case abstract"; \
		{ echo 'read_db $(TOP_RESULTS)/6_final.odb'; echo 'set abstract $(HANDOFF_BAD)/sgr_top.lef'; \
		  if [ $$case = whole_m7 ]; then echo 'write_abstract_lef -bloat_occupied_layers $$abstract'; \
		  else echo 'file copy -force $(TOP_HANDOFF)/sgr_top.lef $$abstract'; fi; \
		  echo 'set sgr_abstract_check_only 1'; echo 'source $(CURDIR)/flow/scripts/handoff_abstract.tcl'; } > $(HANDOFF_BAD).tcl; \
		if [ $$case = whole_m7 ]; then layer=$(TOP_SUPPLY_LAYER); expected="ERROR FLW-0944"; else layer=M8; expected="ERROR FLW-0947"; fi; \
		if M7_RESERVED_PITCH=$(TOP_M7_RESERVED_PITCH) SGR_SUPPLY_LAYER=$$layer $(HANDOFF_BAD_ABSTRACT) > $(HANDOFF_BAD).$$case.log 2>&1; then \
			echo "handoff-bad: FAIL, the abstract check passed the $$case abstract"; exit 1; \
		fi; \
		grep -q "$$expected" $(HANDOFF_BAD).$$case.log || { echo "handoff-bad: FAIL, no \"$$expected\" in $(HANDOFF_BAD).$$case.log"; exit 1; }; \
		echo "handoff-bad: PASS, the abstract check stopped on the $$case abstract: $$(grep -m 1 -o "[^]]*$$expected.*" $(HANDOFF_BAD).$$case.log)"; \
	done
	@echo "handoff-bad: checking parasitics of another database"
	@rm -rf $(HANDOFF_BAD)_signoff && mkdir -p $(HANDOFF_BAD)_signoff/sgr_top
	@ln -s $(HANDOFF_SIGNOFF)/sgr_top/parasitics $(HANDOFF_SIGNOFF)/sgr_top/layout $(HANDOFF_BAD)_signoff/sgr_top/
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["inputs"] = {name: "0" * 64 if name.endswith("6_final.odb") else digest for name, digest in report["inputs"].items()}; \
		json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_SIGNOFF)/sgr_top/report.json $(HANDOFF_BAD)_signoff/sgr_top/report.json
	@if python3 scripts/handoff_parasitics.py sgr_top $(TOP_RESULTS)/6_final.odb $(HANDOFF_BAD)_signoff/sgr_top $(HANDOFF_BAD)_spef \
		> $(HANDOFF_BAD).parasitics.log 2>&1; then \
		echo "handoff-bad: FAIL, the parasitics of another database were taken"; exit 1; \
	fi
	@grep -q "has changed since sign-off read it" $(HANDOFF_BAD).parasitics.log || { echo "handoff-bad: FAIL, no stale parasitics message"; exit 1; }
	@echo "handoff-bad: PASS, $$(tail -n 1 $(HANDOFF_BAD).parasitics.log)"

.PHONY: handoff handoff-check handoff-bad
