# SRAM read registers beside their SRAM's output pins

# Every SRAM output drives only the D pins of its read registers (the bank, directory and buffer
# read data, registered at the memory as the plan's slot timing asks). The placer puts those flops
# near their fan-out instead, up to 280 um from the pin (run chip-signoff-03), and an SRAM output then
# drives the wire: 67.9 fF at u_bank2/u_hist A_DOUT[23] against the SRAM's 64 fF limit, which the
# ECO cannot repair, since it leaves a macro's output net alone. After global placement each read
# register goes to the nearest free spot in front of its pin, and detailed placement legalizes it.
# The register's own output then drives the long wire, and repair can buffer it.
#
# Sourced after pad_flops.tcl, whose free_spot proc keeps the flops out of the macro halos.

set block [ord::get_db_block]
set sram_flops 0
set sram_nets 0
set sram_skipped {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$sram getMaster] getName]]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set other 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $sram} {
        continue
      }
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] &&
          [[$load getMTerm] getName] eq "D"} {
        lappend loads [$load getInst]
      } else {
        set other 1
      }
    }
    # A net with any other kind of load is left to the placer, and counted below.
    if {$other || ![llength $loads]} {
      lappend sram_skipped "[$sram getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set pin [$iterm getBBox]
    set spot [free_spot [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    foreach flop $loads {
      $flop setLocation {*}$spot
      $flop setPlacementStatus PLACED
      incr sram_flops
    }
    incr sram_nets
  }
}
puts "sram flops: $sram_flops read registers on $sram_nets SRAM outputs moved beside their pins"
if {[llength $sram_skipped]} {
  puts "sram flops: [llength $sram_skipped] SRAM outputs left in place, with loads other than flop D pins:\
    [join [lrange $sram_skipped 0 9] {, }]"
}
