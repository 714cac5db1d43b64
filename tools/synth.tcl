# kura-fcrx synthesis
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# The kit folder comes from PLATFORM_DIR, the top from PRODUCT (kura_fcrx by default).

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PLATFORM_DIR)
set top [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : "kura_fcrx"}]
file mkdir $out_dir

set_thread_count 4

# read the slow-corner cells, LVT first so that flops and clock buffers stay LVT
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$group
}

# add SLVT logic where it pays, but no SLVT flops
foreach group {INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$group
}

# read the memories last, since the first library sets the units
set memories {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
foreach memory $memories {
    read_liberty $kit/lib/NLDM/$memory.lib
}

# take the wires from the technology
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories {
    read_lef $kit/lef/$memory.lef
}

# Flops must have a scan twin: DFFHQx4 and the falling-edge and latch cells have none.
# The fractional-drive cells are left out for their poor pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}

# keep the registers as written, so that checks against the RTL pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files

# keep the units as modules, so the flat netlist names each cell by its unit
set_keep_hierarchy framer fft512 bin_buffer extractor rotator ifft32 egress timing_loops reg_file axil_slave reset_sync

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
# every failing endpoint at the constraints' own period, one path each, for the classes of
# scripts/endpoint_classes.py
report_checks -as_given -slack_max 0 -path_count 100000 > $out_dir/failing.txt
