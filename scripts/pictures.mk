# Layout and floorplan pictures

PICTURES_DIR   = $(BUILD)/pictures
PICTURES_DEF  ?= $(BUILD)/flow/export/6_final.def
PICTURES_PINS ?= flow/cps.pins
PYTHON_EXE    ?= python3

.PHONY: pictures pictures-doc

# Draw both from the routed DEF with the flow's LEFs and pin band; the flow
# itself is not run, so the pictures show whatever layout is in the build
pictures:
	@settings="$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-CPS_SOUTH_BAND)" || exit 1; \
	lefs=$$(echo "$$settings" | sed -n 's/^[A-Z_]*LEFS*: //p'); \
	band=$$(echo "$$settings" | sed -n 's/^CPS_SOUTH_BAND: //p'); \
	$(PYTHON_EXE) scripts/pictures.py --def $(PICTURES_DEF) --pins $(PICTURES_PINS) \
	  --lef $$lefs --band $$band --out $(PICTURES_DIR)

# Copy them beside the documents
pictures-doc: pictures
	cp $(PICTURES_DIR)/layout.png $(PICTURES_DIR)/floorplan.png doc/
