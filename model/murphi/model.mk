# Murphi models of the tile caches and the L2 link

MODEL_DIR := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 600
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Build and run one model: name, source, expected outcome (pass, or the
# error text that must appear), constant edits applied to the source
define model_check
	@echo "model: $(1): building"
	@mkdir -p $(MODEL_OUT)
	@$(if $(strip $(4)),sed $(4),cat) $(MODEL_DIR)/$(2).m > $(MODEL_OUT)/$(1).m
	@if [ -n "$(strip $(4))" ] && cmp -s $(MODEL_DIR)/$(2).m $(MODEL_OUT)/$(1).m; then \
	  echo "model: $(1): FAIL, variant switch not found"; exit 1; \
	fi
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	@$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@echo 'model: $(1): running, expecting $(if $(subst pass,,$(3)),the error "$(3)",no error)'
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_OUT)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ '$(3)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	    echo "model: $(1): FAIL, see $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$(3)' $(MODEL_OUT)/$(1).log; then \
	    echo "model: $(1): FAIL, the expected error did not appear, see $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	fi; \
	echo "model: $(1): ok, $$summary"
endef

# Switch one variant constant of a model on
model_switch = -e 's/^  $(1) : false;/  $(1) : true;/'

.PHONY: model

model:
	$(call model_check,rop_protocol,rop_protocol,pass,)
	$(call model_check,rop_protocol_read_bypass,rop_protocol,refill does not return the last written data,$(call model_switch,BUG_READ_BYPASS))
	$(call model_check,rop_protocol_no_write_hold,rop_protocol,L2 image after the command differs from the last data,$(call model_switch,NO_WRITE_HOLD))
	$(call model_check,rop_protocol_no_fill_order,rop_protocol,refill does not return the last written data,$(call model_switch,NO_FILL_ORDER))
	$(call model_check,rop_protocol_early_pools,rop_protocol,status read returns a stale line,$(call model_switch,L2_EARLY_POOLS))
	$(call model_check,rop_protocol_ack_own_credits,rop_protocol,L2 image after the command differs from the last data,$(call model_switch,ACK_OWN_CREDITS))
	$(call model_check,rop_protocol_no_wait_idle,rop_protocol,quads wait during a command,$(call model_switch,NO_WAIT_IDLE))
	$(call model_check,slice_pipeline,slice_pipeline,pass,)
	$(call model_check,slice_pipeline_four_slots,slice_pipeline,pass,-e 's/^  SLOT_COUNT : 3;/  SLOT_COUNT : 4;/')
	$(call model_check,slice_pipeline_no_reserve,slice_pipeline,liveness property "the slice drains" violated,$(call model_switch,NO_RESERVE))
	$(call model_check,slice_pipeline_one_reserve,slice_pipeline,liveness property "the slice drains" violated,$(call model_switch,ONE_RESERVE_ONLY))
	$(call model_check,slice_pipeline_no_phase_rule,slice_pipeline,depth read and write meet on one bank,-e 's/^  SLOT_COUNT : 3;/  SLOT_COUNT : 4;/' $(call model_switch,NO_PHASE_RULE))
	$(call model_check,slice_pipeline_no_color_hazard,slice_pipeline,color read before an older overlapping quad wrote,$(call model_switch,NO_COLOR_HAZARD))
	$(call model_check,slice_expansion,slice_expansion,pass,)
	$(call model_check,slice_expansion_four_others,slice_expansion,liveness property "the slice drains" violated,-e 's/^  QUEUE_SIZE : 4;/  QUEUE_SIZE : 5;/' -e 's/^  TRACKER_SIZE : 4;/  TRACKER_SIZE : 5;/')
	$(call model_check,slice_expansion_seven_slots,slice_expansion,liveness property "the slice drains" violated,-e 's/^  SLOT_COUNT : 8;/  SLOT_COUNT : 7;/')
	$(call model_check,slice_expansion_no_reserve,slice_expansion,pass,$(call model_switch,NO_RESERVE))
	@echo "model: every model gave its expected result"
