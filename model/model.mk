MODEL_BUILD_DIR ?= build/model
MODEL_SOURCES = rtl/pxc_pkg.sv model/pxc_model_pkg.sv model/pxc_model_check.sv

.PHONY: model-check
model-check:
	mkdir -p $(MODEL_BUILD_DIR)
	verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -j 1 --Mdir $(MODEL_BUILD_DIR) --top-module pxc_model_check $(MODEL_SOURCES)
	$(MODEL_BUILD_DIR)/Vpxc_model_check
