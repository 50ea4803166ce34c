# Deliberately unclassifiable hold buffer

# Cut one hold buffer loose from both of its nets
set victim [lindex [hold_instances] 0]
foreach iterm [$victim getITerms] {
  if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
puts "fault: cut [$victim getName] loose"
