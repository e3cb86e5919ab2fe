set block [ord::get_db_block]

# BUFFERS OF THE SWITCHED DOMAIN
# Repair buffers join no group. One whose input is driven from the VDD_SW group carries a signal
# of the domain and joins it, so that legalization moves it into the region and it takes VDD_SW.
set region_group [$block findGroup VDD_SW]
set joined 1
set total 0
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq $region_group} {
          $region_group addInst $inst
          [$inst findITerm VDD] connect [$block findNet VDD_SW]
          incr joined
          break
        }
      }
    }
  }
  incr total $joined
}
puts "Power: $total repair buffers joined the VDD_SW group"
