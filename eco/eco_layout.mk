# Late change on the frozen layout

ECO_FLOW_DIR    = $(ECO_DIR)/flow
ECO_RESULTS     = $(FLOW_DIR)/results/asap7/cps/eco
ECO_EXPORT_DIR  = $(FLOW_DIR)/eco_export
ECO_ORFS        = $(ORFS) FLOW_VARIANT=eco
ECO_FINAL_STAMP = $(FLOW_STAMPS)/eco_final
ECO_RUN         = flow/orfs_run.sh $(FLOW_LOGS)/$(1).log "$(2)" $(ORFS) run RUN_SCRIPT=eco/$(1).tcl RUN_LOG_NAME_STEM=$(1)

.PHONY: eco eco-scan-map eco-netlist eco-cones eco-layout eco-final eco-gds

eco: eco-gds

# Scan chains of the frozen layout, and each chain's flop nearest to the banks
eco-scan-map: gds
	@$(STAMP) $(FLOW_STAMPS)/eco_scan_map $(FLOW_STAMPS)/gds eco/scan_map.tcl -- \
	$(call ECO_RUN,scan_map,scan map:) CPS_ECO_START=6_final CPS_SCAN_MAP=$(CURDIR)/$(ECO_FLOW_DIR)/scan.map

# The patched synthesis with the frozen chains, the new flops joined to them
eco-netlist: eco-synth eco-scan-map
	@$(STAMP) $(FLOW_STAMPS)/eco_netlist $(ECO_DIR)/stamps/synth $(FLOW_STAMPS)/eco_scan_map eco/eco_netlist.py -- \
	python3 eco/eco_netlist.py --patched $(ECO_SYNTH_DIR)/cps_top.v --scan-map $(ECO_FLOW_DIR)/scan.map \
	  --out $(ECO_FLOW_DIR)/cps_top_eco.v

# The frozen layout's netlist with the changed registers' cones taken from
# the patched synthesis, so that nothing outside the cones changes
eco-cones: eco-netlist
	@$(STAMP) $(FLOW_STAMPS)/eco_cones $(FLOW_STAMPS)/eco_netlist $(FLOW_STAMPS)/gds eco/eco_cones.py scripts/eco_cone_check.py \
	  eco/changed_registers.txt -- \
	python3 eco/eco_cones.py --start $(EXPORT_DIR)/6_final.v --patched $(ECO_FLOW_DIR)/cps_top_eco.v \
	  --registers eco/changed_registers.txt $(addprefix --lef ,$(ECO_CONE_LEFS)) --out $(ECO_FLOW_DIR)/cps_top_cones.v

# The change on the closed database: new cells placed with every start cell
# locked, routed, repaired on extracted wires, and filled
eco-layout: eco-cones
	@$(STAMP) $(FLOW_STAMPS)/eco_layout $(FLOW_STAMPS)/eco_cones eco/eco.tcl tools/eco_update.tcl tools/route_repair.tcl -- \
	$(call ECO_RUN,eco,eco: written) NUM_CORES=$(ROUTE_CORES) CPS_ECO_NETLIST=$(CURDIR)/$(ECO_FLOW_DIR)/cps_top_cones.v \
	  CPS_ECO_RESULTS=$(CURDIR)/$(ECO_RESULTS) CPS_ECO_UPDATE=tools/eco_update.tcl CPS_ROUTE_REPAIR=tools/route_repair.tcl

# Final database, report, DEF, netlist and GDS of the ECO, as for the frozen one
eco-final: eco-layout
	@$(STAMP) $(ECO_FINAL_STAMP) $(FLOW_STAMPS)/eco_layout flow/final_pre.tcl flow/export.tcl -- \
	sh -c '$(ECO_ORFS) do-6_report && \
	       flow/orfs_run.sh $(FLOW_DIR)/logs/asap7/cps/eco/export.log "export:" $(ECO_ORFS) run RUN_SCRIPT=flow/export.tcl \
	         RUN_LOG_NAME_STEM=export CPS_EXPORT_STAGE=6_final CPS_EXPORT_DIR=$(ECO_EXPORT_DIR)'

eco-gds: eco-final
	@$(STAMP) $(FLOW_STAMPS)/eco_gds $(ECO_FINAL_STAMP) -- \
	$(ECO_ORFS) do-gds

# Netlist changes of the ECO outside the fan-in cones of the changed registers
ECO_CONE_START     ?= $(EXPORT_DIR)/6_final.v
ECO_CONE_NETLIST   ?= $(ECO_EXPORT_DIR)/6_final.v
ECO_CONE_REGISTERS ?= eco/changed_registers.txt
ECO_CONE_LEFS       = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
.PHONY: eco-cone-check
eco-cone-check:
	@mkdir -p $(BUILD)/eco_cone_check
	@python3 scripts/eco_cone_check.py --start $(ECO_CONE_START) --eco $(ECO_CONE_NETLIST) \
	  --registers $(ECO_CONE_REGISTERS) $(addprefix --lef ,$(ECO_CONE_LEFS)) --details $(BUILD)/eco_cone_check/outside.tsv
