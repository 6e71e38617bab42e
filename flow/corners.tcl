# Slow and fast corners

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC)
source $::env(SET_RC)

# Summarize a stage: slack at both corners and the cells by kind
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {cells 0 area 0.0 flops 0 clock_buffers 0 hold_buffers 0 fill 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      incr count(fill)
      continue
    }
    incr count(cells)
    set count(area) [expr {$count(area) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match SDF* $name] || [string match DFF* $name]} {
      incr count(flops)
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr count(clock_buffers)
    }
    if {[string match hold* [$inst getName]]} {
      incr count(hold_buffers)
    }
  }
  set summary [open $::env(REPORTS)/${stage}_summary.txt w]
  foreach {key value} [list \
      cells $count(cells) \
      flops $count(flops) \
      clock_buffers $count(clock_buffers) \
      hold_buffers $count(hold_buffers) \
      fill $count(fill) \
      cell_area_um2 [format %.1f $count(area)] \
      setup_wns_ss_ps [format %.1f [sta::worst_slack -max -scene slow]] \
      setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene slow]] \
      hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene slow]] \
      hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene fast]] \
      hold_tns_ff_ps [format %.1f [sta::total_negative_slack -min -scene fast]]] {
    puts "$stage: $key $value"
    puts $summary "$key $value"
  }
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::env(REPORTS)/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::env(REPORTS)/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/${stage}_electrical.txt
}
