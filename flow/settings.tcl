# die and core
# The core side and the margins are derived in the Specification, Floorplan.
set core_side 2268.0
set seal_ring_offset 70.0
set bond_pad_size 70.0
set pad_row_height 180.0
set ring_space 50.0

# pad ring, west and east from the south end, south and north from the west end
set pad_sides {
  west {
    link_clk port0_frame
    port0_data[9] port0_data[8] port0_data[7] port0_data[6] port0_data[5]
    port0_data[4] port0_data[3] port0_data[2] port0_data[1] port0_data[0]
    u_pad_vdd_west0 u_pad_vss_west0 u_pad_vdd_west1 u_pad_vss_west1
    port1_frame
    port1_data[9] port1_data[8] port1_data[7] port1_data[6] port1_data[5]
    port1_data[4] port1_data[3] port1_data[2] port1_data[1] port1_data[0]
  }
  south {
    trigger port2_frame
    port2_data[9] port2_data[8] port2_data[7] port2_data[6] port2_data[5]
    port2_data[4] port2_data[3] port2_data[2] port2_data[1] port2_data[0]
    u_pad_vdd_south0 u_pad_vss_south0 u_pad_vdd_south1 u_pad_vss_south1
    port3_frame
    port3_data[9] port3_data[8] port3_data[7] port3_data[6] port3_data[5]
    port3_data[4] port3_data[3] port3_data[2] port3_data[1] port3_data[0]
  }
  east {
    out_data[7] out_data[6] out_data[5] out_data[4]
    out_data[3] out_data[2] out_data[1] out_data[0]
    u_pad_vdd_east0 u_pad_vss_east0
    out_clk out_valid busy
    out_data[15] out_data[14] out_data[13] out_data[12]
    out_data[11] out_data[10] out_data[9] out_data[8]
    u_pad_iovdd_east0 u_pad_iovss_east0 u_pad_iovdd_east1 u_pad_iovss_east1
  }
  north {
    clk rst_n u_pad_vdd_north0 u_pad_vss_north0
    spi_sclk spi_cs_n spi_mosi spi_miso test_mode scan_en
    u_pad_iovdd_north0 u_pad_iovss_north0 u_pad_iovdd_north1 u_pad_iovss_north1
  }
}
set pad_masters {sg13g2_IOPadIn sg13g2_IOPadOut30mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros
# Each row lists its core y, the x of its first slot, its orientation and its slots from the west. The
# slots are one channel apart. MX turns the pins up, toward the lane channel. The derandomizer pair ends
# one margin short of the keep-out, as near the east output pads as the keep-out allows.
set macro_margin 20.0
set macro_channel 40.0
set macro_rows {
  {20.0 20.0 MX {latency 2 low} {latency 2 high} {latency 3 low} {latency 3 high}}
  {1114.0 20.0 R0 {latency 0 low} {latency 0 high} {latency 1 low} {latency 1 high}}
  {1614.0 537.0 R0 {derandomizer - low} {derandomizer - high}}
}
set macro_masters {
  latency,low RM_IHPSG13_1P_1024x64_c2_bm_bist
  latency,high RM_IHPSG13_1P_1024x16_c2_bm_bist
  derandomizer,low RM_IHPSG13_2P_1024x32_c2_bm_bist
  derandomizer,high RM_IHPSG13_2P_1024x32_c2_bm_bist
}
set macro_halo 10.0

# keep-out at the north-east corner of the core
set keepout_side 300.0
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}

# utilization, cells and macros over the core
# The target holds for the routed layout. Between the stitched placement and the routed layout of the
# second layout the tree, repair and ECO added 119,448 um2 of cells, 2.3 points of the frozen core, so a
# placement is held to the target less that growth. The tolerance covers the rounding of the core side to
# the site and row grid (0.1 point) and a growth that differs from the measured one by up to a third.
set utilization_target 52.0
set utilization_growth 2.3
set utilization_tolerance 1.0

# power grid
set ring_width 15.0
set ring_spacing 5.0
set ring_core_offset 5.0
# Straps of 14 um every 100 um give each top metal 28% cover, above its 25% density floor, and their
# offset keeps the outermost ones more than 5 um from the ring.
set strap_width 14.0
set strap_pitch 100.0
set strap_offset 40.0
set rail_via_columns 6
set sram_strap_width 4.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
# The floor of 49 cuts, which carry a 1024x64 macro's write current, is derived in the Specification, Power grid.
set sram_via4_minimum 49

# placement
# first stages of the synchronizers and reset synchronizers, by instance name
set first_stage_patterns {*u_sync*.stage$* {u_clock_reset.*.held\[0\]$*}}
# No region holds the register file, SPI and BIST in the north strip. The first placement put them at the
# west end of the lane channel, beside the lanes and assemblers that they configure, and SPI keeps over
# 50 ns of slack on the longer way to its north pads.
set place_density 0.62

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
