# Supply connection that reaches dont_touch cells too

# global_connect skips dont_touch instances (ODB-0383), which leaves the wrapper cells' supply
# pins open, so their flag is lifted for the connection and set again after it.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
