read_db $::env(CASE_SOURCE)

# the first flop of chain 0 moved onto the clock of a pclk flop
set block [ord::get_db_block]
set chains [open $::env(CASE_CHAINS)]
set chain ""
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> index clock]} {
    set chain $index
    set first 1
  } elseif {$first && [regexp {^  (\S+)$} $line -> name]} {
    dict set firsts $chain $name
    set first 0
  }
}
close $chains
set pclk_net [[[$block findInst [dict get $firsts 7]] findITerm CLK] getNet]
set clock_pin [[$block findInst [dict get $firsts 0]] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $pclk_net

write_db $::env(CASE_DESIGN)
