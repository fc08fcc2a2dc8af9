# Murphi protocol models

MODEL_DIR   := formal/murphi
MODEL_OUT   := $(BUILD)/model-check
MODEL_CHECK := $(MODEL_DIR)/check.sh

# broken rule number, the property that must catch it, and size overrides
MESSAGE_BREAKS := \
  1:unexpected%fill%completion \
  2:unexpected%fill%completion \
  3:per-bucket%order \
  4:token%value \
  5:token%value \
  6:token%value \
  7:single%owner \
  8:all%operations%complete \
  9:all%operations%complete:WAYS=2,OPS=3 \
  10:one%write-back%copy%per%bucket \
  11:token%value \
  12:current%copy \
  13:unexpected%fill%completion:EPOCHS=2,SPACED=1 \
  14:token%value \
  15:unexpected%fill%completion:EPOCHS=2,SPACED=1 \
  16:unexpected%fill%completion:EPOCHS=2,SPACED=1 \
  17:unexpected%fill%completion:CORE_RESETS=1,RESETS=0 \
  18:single%owner \
  19:all%operations%complete:CORE_RESETS=1,RESETS=0 \
  20:unexpected%fill%completion:CORE_RESETS=1,RESETS=0 \
  21:unexpected%fill%completion:CORE_RESETS=1,RESETS=0

PIPELINE_BREAKS := \
  1:replays%three%cycles%apart \
  2:token%value \
  3:per-bucket%order \
  4:token%value \
  5:waiting%entry%holds%no%way \
  6:previous%timestamp \
  7:single%owner \
  8:duplicate%fill%install \
  10:profile%version \
  11:replay%without%its%miss-table%entry \
  12:input%order:SWEEPS=1 \
  13:previous%timestamp \
  14:single%owner \
  15:one%write-back%copy%per%bucket:SWEEPS=1 \
  16:all%operations%complete \
  17:sweep%offer%taken%twice:SWEEPS=1 \
  18:token%value \
  19:replays%three%cycles%apart \
  20:current%copy \
  21:all%operations%complete:OPS=4 \
  22:current%copy \
  23:previous%timestamp \
  24:all%operations%complete:OPS=2,SWEEPS=1 \
  25:token%value \
  26:issued%fill%in%flight \
  27:duplicate%fill%install \
  28:all%operations%complete \
  29:replays%three%cycles%apart \
  30:claim%starved:RIVALS=1 \
  31:waiting%entry%overtaken \
  32:replay%starved

.PHONY: model-message model-message-5ops model-message-2way model-message-wrap model-message-core \
        model-message-core2 \
        model-pipeline model-pipeline-4op model-pipeline-4bucket model-pipeline-2way \
        model-pipeline-rivals model-message-breaks model-pipeline-breaks
MODEL_TARGETS += model-message model-message-5ops model-message-2way model-message-wrap \
                 model-message-core model-message-core2 model-pipeline model-pipeline-4op model-pipeline-4bucket \
                 model-pipeline-2way model-pipeline-rivals model-message-breaks \
                 model-pipeline-breaks

model-message:
	$(MODEL_CHECK) $(MODEL_DIR)/message.m $(MODEL_OUT)/message

# Five operations with two resets take about 265 s, too close to the limit for every run.
model-message-5ops:
	TAG=5ops $(MODEL_CHECK) $(MODEL_DIR)/message.m $(MODEL_OUT)/message 0 "" OPS=5 RESETS=1

# Two ways with two resets take about 220 s.
model-message-2way:
	TAG=2way $(MODEL_CHECK) $(MODEL_DIR)/message.m $(MODEL_OUT)/message 0 "" WAYS=2 RESETS=1

# Run a one-bit epoch through three spaced resets, so that every old epoch number comes back.
model-message-wrap:
	TAG=wrap $(MODEL_CHECK) $(MODEL_DIR)/message.m $(MODEL_OUT)/message 0 "" EPOCHS=2 SPACED=1 RESETS=3

# Force a drain and reset the core once, with one sdram reset around it.
model-message-core:
	TAG=core $(MODEL_CHECK) $(MODEL_DIR)/message.m $(MODEL_OUT)/message 0 "" CORE_RESETS=1 RESETS=1

# Reset the core twice, so that a second reset starts the flags' expiry count again.
model-message-core2:
	TAG=core2 $(MODEL_CHECK) $(MODEL_DIR)/message.m $(MODEL_OUT)/message 0 "" CORE_RESETS=2 RESETS=1

model-pipeline:
	$(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline

model-pipeline-4op:
	TAG=4op $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline 0 "" OPS=4

# Four buckets on one way, so that two of them can wait for it while a third holds it.
model-pipeline-4bucket:
	TAG=4bucket $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline 0 "" BUCKETS=4 OPS=4

# Three entries and park slots, so that both ways can be reserved while a third miss waits.
model-pipeline-2way:
	TAG=2way $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline 0 "" WAYS=2 \
	  MISS_ENTRIES=3 PARK_SLOTS=3

# Let one table read of a cached bucket arrive beside the operations, so that a claim meets pins.
model-pipeline-rivals:
	TAG=rivals $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline 0 "" RIVALS=1

# Two rival reads take about 200 s.
.PHONY: model-pipeline-rivals2
model-pipeline-rivals2:
	TAG=rivals2 $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline 0 "" RIVALS=2

# Three operations and a sweep take about 170 to 190 s, too close to the limit for every run.
.PHONY: model-pipeline-sweep model-pipeline-2way-sweep
model-pipeline-sweep:
	TAG=sweep $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline 0 "" SWEEPS=1

# Two ways with a sweep does not finish within the limit.
model-pipeline-2way-sweep:
	TAG=2way-sweep $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline 0 "" WAYS=2 \
	  MISS_ENTRIES=3 PARK_SLOTS=3 SWEEPS=1

# Every broken variant must fail on its own property.
model-message-breaks:
	@status=0; \
	for item in $(MESSAGE_BREAKS); do \
	  number=$${item%%:*}; rest=$${item#*:}; property=$${rest%%:*}; sizes=; \
	  case $$rest in *:*) sizes=$${rest#*:};; esac; \
	  $(MODEL_CHECK) $(MODEL_DIR)/message.m $(MODEL_OUT)/message-breaks \
	    $$number "$$(echo $$property | tr % ' ')" $$(echo $$sizes | tr , ' ') || status=1; \
	done; \
	exit $$status

model-pipeline-breaks:
	@status=0; \
	for item in $(PIPELINE_BREAKS); do \
	  number=$${item%%:*}; rest=$${item#*:}; property=$${rest%%:*}; sizes=; \
	  case $$rest in *:*) sizes=$${rest#*:};; esac; \
	  $(MODEL_CHECK) $(MODEL_DIR)/pipeline.m $(MODEL_OUT)/pipeline-breaks \
	    $$number "$$(echo $$property | tr % ' ')" $$(echo $$sizes | tr , ' ') || status=1; \
	done; \
	exit $$status
