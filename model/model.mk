# Murphi models

MODEL_CHECK := sh model/run_checker.sh
PROTOCOL := model/credit_protocol.m
ENGINE := model/engine_pipeline.m
WRITES := model/staging_writes.m

MODEL_RUNS := \
  model-protocol \
  model-protocol-drop \
  model-protocol-disable-first \
  model-protocol-disable-first-drop \
  model-engine-requests \
  model-engine-config \
  model-engine-surplus \
  model-engine-side \
  model-engine-clamp-after-subtract \
  model-writes \
  model-writes-one-entry \
  model-writes-no-gap

.PHONY: model model-tool $(MODEL_RUNS)

model: $(MODEL_RUNS)
	@echo "model: all checkers gave the required result"

# Install the checker from the distribution when it is missing
model-tool:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1

# Protocol runs

model-protocol: model-tool
	$(MODEL_CHECK) protocol $(PROTOCOL) pass \
	  DROP_DISABLED_RETURNS=false CLOSE_BEFORE_DRAIN=true

model-protocol-drop: model-tool
	$(MODEL_CHECK) protocol_drop $(PROTOCOL) pass \
	  DROP_DISABLED_RETURNS=true CLOSE_BEFORE_DRAIN=true

model-protocol-disable-first: model-tool
	$(MODEL_CHECK) protocol_disable_first $(PROTOCOL) pass \
	  DROP_DISABLED_RETURNS=false CLOSE_BEFORE_DRAIN=false

# Disabling before the credits are home must deadlock once returns are dropped
model-protocol-disable-first-drop: model-tool
	$(MODEL_CHECK) protocol_disable_first_drop $(PROTOCOL) \
	  'liveness property "reconfiguration completes" violated' \
	  DROP_DISABLED_RETURNS=true CLOSE_BEFORE_DRAIN=false

# Engine runs, each cut to stay under five minutes

model-engine-requests: model-tool
	$(MODEL_CHECK) engine_requests $(ENGINE) pass \
	  MAX_REQUESTS=3 RECONFIGURE=false SURPLUS_RETURNS=false SIDE_RETURNS=false CLAMP_AFTER_SUBTRACT=false

model-engine-config: model-tool
	$(MODEL_CHECK) engine_config $(ENGINE) pass \
	  MAX_REQUESTS=2 RECONFIGURE=true SURPLUS_RETURNS=false SIDE_RETURNS=false CLAMP_AFTER_SUBTRACT=false

model-engine-surplus: model-tool
	$(MODEL_CHECK) engine_surplus $(ENGINE) pass \
	  MAX_REQUESTS=2 RECONFIGURE=false SURPLUS_RETURNS=true SIDE_RETURNS=false CLAMP_AFTER_SUBTRACT=false

model-engine-side: model-tool
	$(MODEL_CHECK) engine_side $(ENGINE) pass \
	  MAX_REQUESTS=1 RECONFIGURE=false SURPLUS_RETURNS=false SIDE_RETURNS=true CLAMP_AFTER_SUBTRACT=false

# The earlier draft's merge must overwrite a FIFO slot
model-engine-clamp-after-subtract: model-tool
	$(MODEL_CHECK) engine_clamp_after_subtract $(ENGINE) \
	  'FIFO index given to a second line while the first is outstanding' \
	  MAX_REQUESTS=2 RECONFIGURE=false SURPLUS_RETURNS=true SIDE_RETURNS=false CLAMP_AFTER_SUBTRACT=true

# Staging write queue runs

model-writes: model-tool
	$(MODEL_CHECK) writes $(WRITES) pass \
	  ENTRIES=2 BREAK_GAP=true

# One entry is too few once lines are broken
model-writes-one-entry: model-tool
	$(MODEL_CHECK) writes_one_entry $(WRITES) 'write queue overflow' \
	  ENTRIES=1 BREAK_GAP=true

# Without the empty cycle after a breaking beat, two entries are too few
model-writes-no-gap: model-tool
	$(MODEL_CHECK) writes_no_gap $(WRITES) 'write queue overflow' \
	  ENTRIES=2 BREAK_GAP=false
