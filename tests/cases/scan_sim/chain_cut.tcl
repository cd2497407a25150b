# expect: chain 2: scan_out[2] never shows
# One scan input in the middle of chain 2 cut off its net
set net [[$block findBTerm {scan_in[2]}] getNet]
for {set step 0} {$step < 2000} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
      break
    }
  }
  set net [[$flop findITerm QN] getNet]
}
puts "cutting SI of [$flop getName]"
[$flop findITerm SI] disconnect
