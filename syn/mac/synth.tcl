# =============================================================================
# synth.tcl : rgmii_mac synthesis for out-of-context runs
# =============================================================================

yosys -import

set out_dir $::env(OUT_DIR)

# nextpnr packs IDDRX1F and ODDRX1F only beside a constrained pin, so the DDR
# registers become fabric flops and the DCCA is left out.
read_verilog -DNO_IO_PRIMITIVES -Irtl/include rtl/common/async_fifo.v rtl/common/reset_sync.v \
    rtl/common/count_sync.v rtl/common/ddr_in.v rtl/common/ddr_out.v rtl/common/clock_buffer.v
foreach file [lsort [glob rtl/mac/*.v]] {
    read_verilog -Irtl/include $file
}
hierarchy -top rgmii_mac
yosys proc
flatten

# The first pass only writes the flattened netlist that the part tags are
# drawn from. The second applies the tags, which synthesis carries onto the
# flip-flops, and the netlist is otherwise that of a plain synth_ecp5 run.
if {$::env(STAGE) eq "flat"} {
    write_json $out_dir/flat.json
} else {
    script $out_dir/tags.ys
    synth_ecp5 -top rgmii_mac -json $out_dir/rgmii_mac.json
    tee -o $out_dir/stat.txt stat
}
