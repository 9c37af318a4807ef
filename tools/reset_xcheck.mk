# ------------------------------------------------------------------------------
# reset_xcheck.mk  Four-state reset simulation of the synthesized netlist
# ------------------------------------------------------------------------------

SIMULATOR      ?= poppy
XCHECK_NETLIST ?= $(BUILD)/synth/redbox.v
XCHECK_BUILD   := $(BUILD)/checks/reset_xcheck
KIT_VERILOG    := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
XCHECK_MODELS  := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
                  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_RUN      = $(SIMULATOR) sim -nospecify --threads $(or $(THREADS),4) --top reset_xcheck_tb scripts/reset_xcheck_tb.sv

.PHONY: reset-xcheck reset-xcheck-fault

# The run passes when poppy exits 0 and the bench's last line is its PASS line.
reset-xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_BUILD)
	@$(XCHECK_RUN) $(XCHECK_NETLIST) $(XCHECK_MODELS) > $(XCHECK_BUILD)/run.log 2>&1; status=$$?; \
	  grep -v -e 'warning:' $(XCHECK_BUILD)/run.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(XCHECK_BUILD)/run.log)" != "PASS reset_xcheck" ]; then \
	    grep -q '^FAIL reset_xcheck' $(XCHECK_BUILD)/run.log || echo "FAIL reset_xcheck: poppy exited with $$status"; \
	    exit 1; \
	  fi

# A netlist whose port A transmit enable is never reset must fail.
reset-xcheck-fault:
	@mkdir -p $(XCHECK_BUILD)
	@$(XCHECK_RUN) tests/cases/xcheck_bad.v $(XCHECK_MODELS) > $(XCHECK_BUILD)/fault.log 2>&1; status=$$?; \
	  grep -v -e 'warning:' $(XCHECK_BUILD)/fault.log; \
	  test $$status -ne 0 && grep -q '^FAIL reset_xcheck: ' $(XCHECK_BUILD)/fault.log \
	  || { echo "fault case of reset_xcheck was not caught"; exit 1; }
