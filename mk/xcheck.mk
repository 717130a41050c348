# Four-state reset check in Icarus Verilog, at both levels

.PHONY: xcheck xcheck-part xcheck-top xcheck-test

FLOW_HOME ?= /opt/orfs/flow
XCHECK_DIR := build/xcheck

# The clock gates instantiate the kit's ICG cell, so its model is read from the installed platform.
XCHECK_MODELS = tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Compile: level, RTL folder, output stem
define xcheck_compile
mkdir -p $(dir $(3))
iverilog -g2012 -o $(3).vvp -s $(1)_xcheck_tb tb/xcheck/$(1)_xcheck_tb.sv \
	$(patsubst rtl/%,$(2)/%,$(call xcheck_files,$(1))) $(XCHECK_MODELS) \
	>$(3).compile.log 2>&1 || { cat $(3).compile.log; exit 1; }
endef

# Simulate: output stem. Only the end marker counts, so a crash or a time-out fails.
define xcheck_simulate
timeout 60 vvp -n $(1).vvp >$(1).log 2>&1 || true
grep -E '^(ERROR|xcheck|XCHECK)' $(1).log | uniq -c
endef

xcheck: xcheck-part xcheck-top

xcheck-part xcheck-top: xcheck-%:
	$(call xcheck_compile,zls_$*,rtl,$(XCHECK_DIR)/zls_$*)
	$(call xcheck_simulate,$(XCHECK_DIR)/zls_$*)
	grep -q '^XCHECK PASS zls_$*$$' $(XCHECK_DIR)/zls_$*.log

# Each level once on a copy of the RTL with one reset taken out of a register that drives a control output. The
# check must reach its end, fail and name that output.
xcheck-test:
	rm -rf $(XCHECK_DIR)/bad_top $(XCHECK_DIR)/bad_part
	mkdir -p $(XCHECK_DIR)/bad_top $(XCHECK_DIR)/bad_part
	cp -r rtl $(XCHECK_DIR)/bad_top/
	cp -r rtl $(XCHECK_DIR)/bad_part/
	sed -i "/pslverr_q <= 1'b0;/d" $(XCHECK_DIR)/bad_top/rtl/zls_state_apb.sv
	sed -i "/return_out_credit <= '0;/d" $(XCHECK_DIR)/bad_part/rtl/zls_part.sv
	! cmp -s rtl/zls_state_apb.sv $(XCHECK_DIR)/bad_top/rtl/zls_state_apb.sv
	! cmp -s rtl/zls_part.sv $(XCHECK_DIR)/bad_part/rtl/zls_part.sv
	$(call xcheck_compile,zls_top,$(XCHECK_DIR)/bad_top/rtl,$(XCHECK_DIR)/bad_top/zls_top)
	$(call xcheck_simulate,$(XCHECK_DIR)/bad_top/zls_top)
	grep -q '^XCHECK FAIL zls_top$$' $(XCHECK_DIR)/bad_top/zls_top.log
	grep -q '^ERROR [0-9.]* ns: pslverr is unknown' $(XCHECK_DIR)/bad_top/zls_top.log
	$(call xcheck_compile,zls_part,$(XCHECK_DIR)/bad_part/rtl,$(XCHECK_DIR)/bad_part/zls_part)
	$(call xcheck_simulate,$(XCHECK_DIR)/bad_part/zls_part)
	grep -q '^XCHECK FAIL zls_part$$' $(XCHECK_DIR)/bad_part/zls_part.log
	grep -q '^ERROR [0-9.]* ns: return_out_credit is ' $(XCHECK_DIR)/bad_part/zls_part.log
	@echo "xcheck-test: both levels fail on a missing reset and name the output"
