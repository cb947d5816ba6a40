# Via resistance for extraction

# The technology LEF gives the cut layers no resistance, so without these
# figures the extraction leaves out every via and reads slews low. They are
# the per-cut figures of the platform's parasitics estimate (setRC.tcl).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
