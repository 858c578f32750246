# milkfish_bank settings by stage

BANK_BUILD ?= build/milkfish_bank

# synthesis
# The design description lists the files. Modules of rtl/bank that it does
# not list yet are read as well. BANK_RTL can point at another copy of
# rtl/bank for a trial run.
BANK_RTL ?= rtl/bank
BANK_DESIGN_FILES := $(shell python3 -c 'import json; print(*json.load(open("designs/milkfish_bank.json"))["files"])')
BANK_SOURCES := $(patsubst rtl/bank/%,$(BANK_RTL)/%,$(BANK_DESIGN_FILES))
BANK_SOURCES += $(filter-out $(BANK_SOURCES),$(wildcard $(BANK_RTL)/*.sv))
BANK_MACRO := fakeram_256x64
BANK_MACRO_LEF := $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef
BANK_MACRO_LIB := $(KIT_LIB_DIR)/$(BANK_MACRO).lib
CLOCK_PERIOD_PS := 1000

# constraints: the flow times the functional mode
BANK_SDC := constraints/milkfish_bank.func.sdc
BANK_MODE_SDCS := constraints/milkfish_bank.func.sdc constraints/milkfish_bank.shift.sdc

# floorplan
CORE_UTILIZATION := 0.52
ASPECT_MAX := 1.4
CORE_MARGIN := 0.54
MACRO_LIFT := 4.0
MACRO_CHANNEL := 7.0
# groups: gap between a group's two lane pairs, logic strip above them
MACRO_GAP := 10.0
NORTH_STRIP := 34.0
MACRO_HALO := 1.0
CONTROL_PIN_SPAN := 8.0
LANE_PIN_SPAN := 100.0
# Pins on M3 alone: the east partitions are mirrored at the top, and no
# left edge puts a mirrored partition's M3 and M5 pins both on the top's
# tracks (M3 pitch 0.036 um from 0.009, M5 pitch 0.048 um from 0.012).
PIN_LAYERS := M3
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M5

# rows cut over each channel mouth: depth above the row, reach beside the channel
MOUTH_DEPTH := 8.0
MOUTH_SIDE := 6.0
# rows cleared along the inner macros' pin edges
PIN_EDGE_STRIP := 2.0

# placement
PLACE_DENSITY := 0.40

# clock tree and repair (margins in ps)
MACRO_CLOCK_PIN := clk
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 19
SRAM_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
SETUP_MARGIN := 10
HOLD_MARGIN := 15

# routing
MIN_CLOCK_LAYER := M4
# CUGR counts an overflow of about 500 on the depth-4 floorplan after the
# tree (run bank_route_7) and 1,673 on the depth-6 one (run bank_route_8),
# in the band's top rows under the pins on M4, where FastRoute finds none on
# the same placement. The stages stop on anything well above that.
ROUTE_OVERFLOW_LIMIT := 2000
DETAIL_ROUTE_ITERATIONS := 20
# The ECO after detailed routing reroutes the nets of the router's last
# markers (marked) or every SRAM net as well (sram)
ECO_SCOPE := marked

# scan: swap after the floorplan, stitch after the first global placement
FLOP := DFFHQNx1_ASAP7_75t_L
SCAN_FLOP := SDFHx1_ASAP7_75t_L
SCAN_CHAINS := 2
