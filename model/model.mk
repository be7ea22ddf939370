MODEL_DIR   ?= build/model
MODEL_FLAGS := --threads 4 --deadlock-detection off

.PHONY: model

model: $(MODEL_DIR)/window $(MODEL_DIR)/seq_pipeline
	cd $(MODEL_DIR) && timeout 300 ./window --colour off > window.log
	grep -q 'No error found' $(MODEL_DIR)/window.log
	cd $(MODEL_DIR) && timeout 300 ./seq_pipeline --colour off > seq_pipeline.log
	grep -q 'No error found' $(MODEL_DIR)/seq_pipeline.log
	tail -n 3 $(MODEL_DIR)/window.log $(MODEL_DIR)/seq_pipeline.log

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(MODEL_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
