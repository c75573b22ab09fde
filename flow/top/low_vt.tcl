# The low-threshold (LVT) views at both corners. The top is built in RVT; the routed layout's last
# repair may take an LVT twin where slack needs it, so that stage and every later one time them too.
proc read_low_vt_views {} {
  global platform
  foreach {corner process} {slow SS fast FF} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_*]] 0]
    }
  }
}
