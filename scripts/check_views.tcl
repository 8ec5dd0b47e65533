source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl

# The reference reads the copy of the constraints that the timing models were
# written from, so that both see the same drivers.
set views_dir $build_dir/views
set sdc_file $views_dir/sdc/[file tail $sdc_file]
set report [env_or REPORT $views_dir/check_views_ss.rpt]
read_routed_design [env_or DEF_FILE $build_dir/final/$design.def] [env_or SPEF_FILE $views_dir/$design.slow.spef] slow

# REPRESENTATIVE PORTS
set outputs {container_data[0] container_data[127] container_valid axi_rdata[0] axi_bvalid}
set inputs {container_ready phy_data[0] phy_k[7] axi_wdata[0] axi_arvalid}

file delete $report
foreach port $outputs {
  if {[get_ports -quiet $port] eq ""} {
    fail "no port $port"
  }
  report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 4 >> $report
  report_checks -to [get_ports $port] -path_delay min -format full_clock_expanded -digits 4 >> $report
}
foreach port $inputs {
  if {[get_ports -quiet $port] eq ""} {
    fail "no port $port"
  }
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 4 >> $report
  report_checks -from [get_ports $port] -path_delay min -format full_clock_expanded -digits 4 >> $report
}

# FORWARDED CLOCK
set channel [open $report a]
puts $channel "cfg_clk_out late arrival [format %.4f [late_arrival cfg_clk_out]]"
close $channel
puts "wrote $report"
