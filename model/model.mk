# Murphi models

MODEL_CHECK := sh model/run_checker.sh

MODEL_RUNS := \
  model-protocol \
  model-protocol-drop \
  model-protocol-disable-first \
  model-protocol-disable-first-drop

.PHONY: model model-tool $(MODEL_RUNS)

model: $(MODEL_RUNS)
	@echo "model: all checkers gave the required result"

# Install the checker from the distribution when it is missing
model-tool:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1

model-protocol: model-tool
	$(MODEL_CHECK) protocol model/credit_protocol.m pass

model-protocol-drop: model-tool
	$(MODEL_CHECK) protocol_drop model/credit_protocol.m pass \
	  DROP_DISABLED_RETURNS=true

model-protocol-disable-first: model-tool
	$(MODEL_CHECK) protocol_disable_first model/credit_protocol.m pass \
	  CLOSE_BEFORE_DRAIN=false

# Disabling before the credits are home must deadlock once returns are dropped
model-protocol-disable-first-drop: model-tool
	$(MODEL_CHECK) protocol_disable_first_drop model/credit_protocol.m \
	  'liveness property "reconfiguration completes" violated' \
	  DROP_DISABLED_RETURNS=true CLOSE_BEFORE_DRAIN=false
