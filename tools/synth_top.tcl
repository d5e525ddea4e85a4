# Top synthesis at the slow corner, with the partitions as black boxes
# Words: threads, output folder, SDC, then the sources.
lassign $argv threads out sdc
set sources [lrange $argv 3 end]
set_thread_count $threads

# Libraries
# LVT comes first: it sets the units and gives flops, clock gates and ties. SLVT follows for the late
# paths, and the macro comes last because its Liberty is in ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef] $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan step swaps them for SDFH. Scan flops and
# clock gates come from the RTL and the scan step only, and SLVT is kept off flops and latches.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
              DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names, their polarity and their count, so that the netlist proves register by
# register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms
set_reset_inputs {rst_n ring_rst_n}
read_rtl -top lrc_top -blackbox lrc_part {*}$sources

# Port budgets count from the registers' clock, so the clock tree is not added to them.
read_sdc -read_dir /opt/signoff $sdc
set_clock_latency 0 [all_clocks]

synthesize -stages $out/lrc_top.stages

report_results > $out/lrc_top.results.txt
report_cell_usage > $out/lrc_top.cells.txt
report_checks -path_count 20 > $out/lrc_top.paths.txt
write_netlist $out/lrc_top.v
