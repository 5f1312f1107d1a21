# Scan flops of the flops that synthesis uses, and the flops left out of the
# chains. The reset synchronizer must not take scan data, because its first
# stage samples the asynchronous pin.
set ::scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_excluded {u_reset_sync*}

proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $master]} {
      continue
    }
    set excluded 0
    foreach pattern $::scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend found $inst
    }
  }
  return $found
}
