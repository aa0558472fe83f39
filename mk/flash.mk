# =============================================================================
# flash.mk : flash updater test, boot image check and flash images
# =============================================================================

FLASH_DIR    := $(BUILD)/flash
FLASH_RTL    := rtl/mgmt/flash_updater.v
FLASH_TB     := tb/flash/tb_flash_updater.v tb/flash/spi_flash_model.v
FLASH_FAULTS := tb/flash/faults.txt
FLASH_IVL    := iverilog -g2012 -Wall -Wno-timescale
FLASH_VVP    := timeout 600 vvp -n

# Boot options of the specification (Configuration Flash, Boot)
FLASH_FREQ     := 19.4
FLASH_PACK     := ecppack --compress --spimode fast-read --freq $(FLASH_FREQ)
FLASH_CHECK    := $(PYTHON) tools/check_boot_image.py --spimode fast-read --freq $(FLASH_FREQ) --compressed
FLASH_IMAGE    := $(PYTHON) tools/flash_image.py
GOLDEN_BOOT    := 0x200000
UPGRADE_BOOT   := 0x000000

.PHONY: test-flash test-flash-boot flash-images
TEST_TARGETS += test-flash test-flash-boot

# -----------------------------------------------------------------------------
# Unit tests against the flash model, then every planted fault
# -----------------------------------------------------------------------------
# The updater is tested on its register link, once with a short timeout, and
# through the SPI register port. Each fault of the table is applied to its own
# copy of the RTL and is caught only if its section fails; the clean runs
# must pass.
FLASH_PORT_TB  := tb/flash/tb_flash_port.sv tb/mgmt/spi_master.sv tb/flash/spi_flash_model.v
FLASH_PORT_RTL := rtl/mgmt/register_bus.v rtl/mgmt/spi_target.v rtl/mgmt/counter_bank.v \
                  rtl/mgmt/register_link.v rtl/mgmt/register_return.v
FLASH_RUNS     := tb tb_timeout port

test-flash:
	@rm -rf $(FLASH_DIR)/unit
	@mkdir -p $(FLASH_DIR)/unit/rtl/rtl/mgmt
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME $(FLASH_RTL) --top-module flash_updater
	@status=0; \
	grep -v '^#' $(FLASH_FAULTS) > $(FLASH_DIR)/unit/faults.txt; \
	build() { \
	    $(FLASH_IVL) -o $$1/tb.vvp $(FLASH_TB) $$1/$(FLASH_RTL) && \
	    $(FLASH_IVL) -P tb_flash_updater.TIMEOUT_TEST=1 -o $$1/tb_timeout.vvp $(FLASH_TB) $$1/$(FLASH_RTL) && \
	    $(FLASH_IVL) -Irtl/include -Wno-sensitivity-entire-array -o $$1/port.vvp $(FLASH_PORT_TB) \
	        $$1/$(FLASH_RTL) $(addprefix $$1/,$(FLASH_PORT_RTL)); \
	}; \
	cp $(FLASH_RTL) $(FLASH_PORT_RTL) $(FLASH_DIR)/unit/rtl/rtl/mgmt/; \
	build $(FLASH_DIR)/unit/rtl || status=1; \
	while IFS='|' read -r name file expr section; do \
	    dir=$(FLASH_DIR)/unit/fault_$$name; mkdir -p $$dir/rtl/mgmt; \
	    cp $(FLASH_RTL) $(FLASH_PORT_RTL) $$dir/rtl/mgmt/; \
	    sed -e "$$expr" $$file > $$dir/$$file; \
	    if cmp -s $$file $$dir/$$file; then \
	        echo "test-flash: fault $$name changed nothing"; status=1; continue; fi; \
	    build $$dir || status=1; \
	done < $(FLASH_DIR)/unit/faults.txt; \
	for run in $(FLASH_RUNS); do \
	    $(FLASH_VVP) $(FLASH_DIR)/unit/rtl/$$run.vvp > $(FLASH_DIR)/unit/rtl/$$run.log 2>&1 & \
	done; \
	jobs=3; \
	while IFS='|' read -r name file expr section; do \
	    dir=$(FLASH_DIR)/unit/fault_$$name; run=tb; [ $$section = port ] && run=port; \
	    [ -f $$dir/$$run.vvp ] || continue; \
	    $(FLASH_VVP) $$dir/$$run.vvp > $$dir/run.log 2>&1 & \
	    jobs=$$((jobs + 1)); [ $$((jobs % 3)) -eq 0 ] && wait; \
	done < $(FLASH_DIR)/unit/faults.txt; wait; \
	for run in $(FLASH_RUNS); do \
	    log=$(FLASH_DIR)/unit/rtl/$$run.log; \
	    grep '^FAIL' $$log | head -20; \
	    grep -E '^(reset at|reconfig_n|flash model)' $$log; \
	    result=$$(grep '^RESULT' $$log); \
	    echo "test-flash: $$run: $${result:-no result line}"; \
	    grep -q '^PASS tb_flash_' $$log || status=1; \
	done; \
	while IFS='|' read -r name file expr section; do \
	    caught=$$(grep -m1 "^FAIL $$section:" $(FLASH_DIR)/unit/fault_$$name/run.log 2>/dev/null); \
	    if [ -n "$$caught" ]; then \
	        echo "test-flash: fault $$name caught: $$(echo "$$caught" | cut -c1-90)"; \
	    else \
	        echo "test-flash: fault $$name not caught in section $$section"; status=1; fi; \
	done < $(FLASH_DIR)/unit/faults.txt; \
	exit $$status

# -----------------------------------------------------------------------------
# Boot image check on the updater routed alone
# -----------------------------------------------------------------------------
# The images of a small routed design for the same device must pass, and
# three wrongly packed golden images (no --bootaddr, the wrong address, and a
# configuration clock of 62.0 MHz) must be rejected. The flash image of the
# two must pass, and a copy without the jump page must be rejected. The run
# also shows that USRMCLK places and packs.
BOOT_DIR := $(FLASH_DIR)/boot
BOOT_RTL := rtl/common/reset_sync.v rtl/mgmt/spi_target.v $(FLASH_RTL) tb/flash/boot_top.v

test-flash-boot:
	@rm -rf $(BOOT_DIR)
	@mkdir -p $(BOOT_DIR)
	TMPDIR=/tmp yosys -q -l $(BOOT_DIR)/synth.log -p "read_verilog $(BOOT_RTL); \
	    synth_ecp5 -abc9 -top boot_top -json $(BOOT_DIR)/boot_top.json" > /dev/null 2>&1 \
	    || { tail -20 $(BOOT_DIR)/synth.log; exit 1; }
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 \
	    --json $(BOOT_DIR)/boot_top.json --lpf tb/flash/boot_top.lpf \
	    --textcfg $(BOOT_DIR)/boot_top.config > $(BOOT_DIR)/pnr.log 2>&1 \
	    || { grep -E 'ERROR|Max frequency' $(BOOT_DIR)/pnr.log | tail -5; exit 1; }
	@grep 'Max frequency' $(BOOT_DIR)/pnr.log | tail -1
	@grep -q '^enum: CCLK.MODE USRMCLK' $(BOOT_DIR)/boot_top.config \
	    || { echo "test-flash-boot: MCLK is not driven through USRMCLK"; exit 1; }
	$(FLASH_PACK) --bootaddr $(GOLDEN_BOOT) $(BOOT_DIR)/boot_top.config $(BOOT_DIR)/golden.bit
	$(FLASH_PACK) --bootaddr $(UPGRADE_BOOT) $(BOOT_DIR)/boot_top.config $(BOOT_DIR)/upgrade.bit
	$(FLASH_PACK) $(BOOT_DIR)/boot_top.config $(BOOT_DIR)/fault_no_bootaddr.bit
	$(FLASH_PACK) --bootaddr 0x210000 $(BOOT_DIR)/boot_top.config $(BOOT_DIR)/fault_wrong_bootaddr.bit
	ecppack --compress --spimode fast-read --freq 62.0 --bootaddr $(GOLDEN_BOOT) \
	    $(BOOT_DIR)/boot_top.config $(BOOT_DIR)/fault_freq.bit
	$(FLASH_CHECK) --bootaddr $(GOLDEN_BOOT) $(BOOT_DIR)/golden.bit
	$(FLASH_CHECK) --bootaddr $(UPGRADE_BOOT) $(BOOT_DIR)/upgrade.bit
	@for name in no_bootaddr wrong_bootaddr freq; do \
	    if $(FLASH_CHECK) --bootaddr $(GOLDEN_BOOT) $(BOOT_DIR)/fault_$$name.bit \
	        > $(BOOT_DIR)/fault_$$name.log 2>&1; then \
	        echo "test-flash-boot: golden image with fault $$name was not caught"; exit 1; fi; \
	    echo "test-flash-boot: fault $$name caught: $$(grep -m1 'FAIL' $(BOOT_DIR)/fault_$$name.log | sed 's/^ *//')"; \
	done
	$(FLASH_IMAGE) build $(BOOT_DIR)/flash.bin --golden $(BOOT_DIR)/golden.bit --upgrade $(BOOT_DIR)/upgrade.bit
	$(FLASH_IMAGE) check $(BOOT_DIR)/flash.bin --golden $(BOOT_DIR)/golden.bit --upgrade $(BOOT_DIR)/upgrade.bit
	@head -c 16776960 $(BOOT_DIR)/flash.bin > $(BOOT_DIR)/fault_no_jump.bin
	@head -c 256 /dev/zero | tr '\000' '\377' >> $(BOOT_DIR)/fault_no_jump.bin
	@if $(FLASH_IMAGE) check $(BOOT_DIR)/fault_no_jump.bin --golden $(BOOT_DIR)/golden.bit \
	    --upgrade $(BOOT_DIR)/upgrade.bit > $(BOOT_DIR)/fault_no_jump.log 2>&1; then \
	    echo "test-flash-boot: flash image without the jump page was not caught"; exit 1; fi
	@echo "test-flash-boot: fault no_jump caught: $$(grep -m1 'FAIL' $(BOOT_DIR)/fault_no_jump.log | sed 's/^ *//')"

# -----------------------------------------------------------------------------
# Golden and upgrade images of the full design, outside CI
# -----------------------------------------------------------------------------
FLASH_CONFIG  = $(FULL_DIR)/seed$(PNR_SEED)/relay_top.config

flash-images:
	@[ -s $(FLASH_CONFIG) ] || { echo "flash-images: no routed configuration $(FLASH_CONFIG);" \
	    "run make full-pnr until seed $(PNR_SEED) routes"; exit 1; }
	@mkdir -p $(FULL_DIR)/flash
	$(FLASH_PACK) --bootaddr $(GOLDEN_BOOT) $(FLASH_CONFIG) $(FULL_DIR)/flash/golden.bit
	$(FLASH_PACK) --bootaddr $(UPGRADE_BOOT) $(FLASH_CONFIG) $(FULL_DIR)/flash/upgrade.bit
	$(FLASH_CHECK) --bootaddr $(GOLDEN_BOOT) $(FULL_DIR)/flash/golden.bit
	$(FLASH_CHECK) --bootaddr $(UPGRADE_BOOT) $(FULL_DIR)/flash/upgrade.bit
	$(FLASH_IMAGE) build $(FULL_DIR)/flash/flash.bin --golden $(FULL_DIR)/flash/golden.bit \
	    --upgrade $(FULL_DIR)/flash/upgrade.bit
	$(FLASH_IMAGE) check $(FULL_DIR)/flash/flash.bin --golden $(FULL_DIR)/flash/golden.bit \
	    --upgrade $(FULL_DIR)/flash/upgrade.bit
