# Layout and floorplan pictures

PICTURES_DIR   = $(BUILD)/pictures
PICTURES_DEF  ?= $(BUILD)/flow/export/6_final.def
PICTURES_PINS ?= flow/cps.pins
PYTHON_EXE    ?= python3

.PHONY: pictures pictures-doc pictures-meco pictures-meco-doc

# Draw both from a DEF with the flow's LEFs and pin band: $(1) the DEF, $(2)
# the folder, $(3) further options
define draw_pictures
	@settings="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-CPS_SOUTH_BAND)" || exit 1; \
	lefs=$$(echo "$$settings" | sed -n 's/^[A-Z_]*LEFS*: //p'); \
	band=$$(echo "$$settings" | sed -n 's/^CPS_SOUTH_BAND: //p'); \
	$(PYTHON_EXE) scripts/pictures.py --def $(1) --pins $(PICTURES_PINS) \
	  --lef $$lefs --band $$band --out $(2) $(3)
endef

# The flow itself is not run, so the pictures show whatever layout is in the
# build
pictures:
	$(call draw_pictures,$(PICTURES_DEF),$(PICTURES_DIR))

# Copy them beside the documents
pictures-doc: pictures
	cp $(PICTURES_DIR)/layout.png $(PICTURES_DIR)/floorplan.png doc/

# The metal-only change's layout with the spares it uses marked
PICTURES_MECO_DIR   = $(BUILD)/pictures_meco
PICTURES_MECO_DEF  ?= $(MECO_EXPORT_DIR)/6_final.def
PICTURES_MECO_MARK ?= $(MECO_FLOW_DIR)/patch.txt

pictures-meco:
	$(call draw_pictures,$(PICTURES_MECO_DEF),$(PICTURES_MECO_DIR),--mark $(PICTURES_MECO_MARK))

pictures-meco-doc: pictures-meco
	cp $(PICTURES_MECO_DIR)/layout.png doc/layout_meco.png
