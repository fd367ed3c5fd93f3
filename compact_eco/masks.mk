# Kumasi-TSQ release 3.1 masks, spare record and patch picture

.PHONY: mask-compare spare-record patch-record-3.1 patch-picture-3.1

COMPACT_ECO_FINAL := $(BUILD_DIR)/$(COMPACT_ECO_RUN)/final
COMPACT_START_FINAL := $(BUILD_DIR)/$(COMPACT_RUN)/final

# Release 3.1's GDS against release 3.0's, layer by layer. The sign-off configuration's frozen table
# lists the routing and cut layers that must keep their shapes, and the others from M1 up may
# change. MASK_LAYERS, where given, names the layers that may change instead.
MASK_START ?= $(COMPACT_START_FINAL)/kumasi_tsq.gds
MASK_FINAL ?= $(COMPACT_ECO_FINAL)/kumasi_tsq.gds
MASK_LAYERS ?=
MASK_FROZEN = $(shell python3 -c 'import tomllib; print(*tomllib.load(open("$(SIGNOFF_CONFIG.3.1)", "rb"))["frozen"]["layers"])')
MASK_REPORT ?= $(COMPACT_ECO_FINAL)/mask_compare.txt
MASK_THREADS ?= 4

mask-compare:
	$(PYTHON_EXE) scripts/mask_compare.py --start $(MASK_START) --final $(MASK_FINAL) --platform $(PLATFORM_DIR) \
		$(if $(MASK_LAYERS),--may-change $(MASK_LAYERS),--frozen $(MASK_FROZEN)) --threads $(MASK_THREADS) --out $(MASK_REPORT)

# Every spare gate of the layout, used or left, by kind and by the floorplan's regions. The macro
# columns are named from west to east as the compact floorplan's macro plan lists them.
SPARE_DEF ?= $(COMPACT_ECO_FINAL)/kumasi_tsq.def
SPARE_NETLIST ?= $(COMPACT_ECO_FINAL)/kumasi_tsq.v
SPARE_RECORD ?= $(COMPACT_ECO_FINAL)/spare_record
SPARE_COLUMNS = $(shell sed -n 's/^ *column \([A-Za-z0-9]*\) .*/\1/p' compact/flow.tcl)

spare-record:
	python3 scripts/spare_record.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) --lef-dir $(PLATFORM_DIR)/lef \
		--columns $(SPARE_COLUMNS) --out $(SPARE_RECORD)

# What the patch changed from release 3.0's DEF. It swept no cell, so the list of removed cells is empty.
patch-record-3.1:
	@mkdir -p $(COMPACT_ECO_FINAL)
	: > $(COMPACT_ECO_FINAL)/patch_removed.txt
	python3 scripts/patch_record.py --start $(COMPACT_START_FINAL)/kumasi_tsq.def --final $(COMPACT_ECO_FINAL)/kumasi_tsq.def \
		--removed $(COMPACT_ECO_FINAL)/patch_removed.txt --config $(SIGNOFF_CONFIG.3.1) --out $(COMPACT_ECO_FINAL)/patch_record

$(COMPACT_ECO_FINAL)/patch_record.csv:
	$(MAKE) --no-print-directory patch-record-3.1

$(COMPACT_ECO_FINAL)/spare_record.csv:
	$(MAKE) --no-print-directory spare-record

# Pictures of release 3.1, the whole die and the patch close up, with the used spares numbered and
# listed by name and kind, and the rerouted nets highlighted. The highlights are drawn only with the
# viewer running, off screen.
# Without -exit the viewer stays open after a script error and the run never ends, so it is also
# cut off after 10 minutes.
PATCH_PICTURE_DIR ?= $(COMPACT_ECO_FINAL)
PATCH_PICTURE_DEF ?= $(COMPACT_ECO_FINAL)/kumasi_tsq.def
PATCH_PICTURE_RECORD ?= $(COMPACT_ECO_FINAL)/patch_record.csv
PATCH_PICTURE_SPARES ?= $(COMPACT_ECO_FINAL)/spare_record.csv

patch-picture-3.1: $(PATCH_PICTURE_RECORD) $(PATCH_PICTURE_SPARES) flow/picture_patch.tcl
	@mkdir -p $(PATCH_PICTURE_DIR)
	cd $(PATCH_PICTURE_DIR) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PATCH_PICTURE_DEF)) \
		PATCH_RECORD=$(abspath $(PATCH_PICTURE_RECORD)) PICTURE_SPARES=$(abspath $(PATCH_PICTURE_SPARES)) \
		PICTURE_PNG=$(abspath $(PATCH_PICTURE_DIR))/patch_die.png PICTURE_ZOOM_PNG=$(abspath $(PATCH_PICTURE_DIR))/patch_close.png \
		timeout 600 openroad -gui -no_init -exit $(CURDIR)/flow/picture_patch.tcl > patch_picture.log 2>&1 \
		|| { tail -20 patch_picture.log; exit 1; }
	@grep '^picture:' $(PATCH_PICTURE_DIR)/patch_picture.log
