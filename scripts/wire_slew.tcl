# slew at a buffer input behind an unbuffered wire, by layer and length, at SS
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report $::env(WIRE_SLEW_REPORT)
set work [file dirname $report]
file mkdir $work

foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] {
  read_liberty $lib
}
set netlist [open $work/wire.v w]
puts $netlist "module wire_test(input a, output z);
  wire w;
  BUFx4_ASAP7_75t_R d(.A(a), .Y(w));
  BUFx6f_ASAP7_75t_R l(.A(w), .Y(z));
endmodule"
close $netlist
read_verilog $work/wire.v
link_design wire_test
create_clock -name clk -period 900.9
set_input_delay 0 -clock clk [get_ports a]
set_input_transition 20 [get_ports a]
set_load 1 [get_ports z]

# resistance and capacitance per um of the platform's layer estimates
set layers {M4 {20.3083 0.189434} M6 {11.8619 0.176146} M7 {12.5311 0.147030}}
set file [open $report w]
puts $file [format "%-6s %s" length [join [dict keys $layers] "       "]]
foreach length {40 60 80 100 120 150} {
  set row [format "%-6d" $length]
  dict for {layer rc} $layers {
    exec python3 scripts/wire_ladder.py $length {*}$rc $work/wire.spef
    read_spef $work/wire.spef
    append row [format " %5.1f ps" [get_property [get_pins l/A] slew_max_rise]]
  }
  puts $file $row
}
close $file
