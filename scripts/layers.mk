# Layer comparison of the metal-only change

MECO_GDS      ?= build/fast/results/asap7/cps/meco/6_final.gds
BASE_GDS      ?= build/fast/results/asap7/cps/base/6_final.gds
LAYERS_REPORT ?= build/meco/layers.txt
LAYERS_MAP    ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
PYTHON_EXE    ?= python3

.PHONY: meco-layers

# XOR the change's GDS against the faster grade's, layer by layer; fails if
# any base layer differs. The GDS files are not built here.
meco-layers:
	@$(PYTHON_EXE) scripts/gds_layers.py $(BASE_GDS) $(MECO_GDS) --metal-only --layer-map $(LAYERS_MAP) \
	  --threads 4 --out $(LAYERS_REPORT)
