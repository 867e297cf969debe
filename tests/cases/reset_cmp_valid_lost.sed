# Completion valid without reset

# Feed the cmp_valid flop its own QN in place of its reset-gated next state, so that it keeps its unknown
# power-up value through reset
/\\u_sequencer\.cmp_valid\$[^ ]* /{
  :block
  /;/!{
    N
    b block
  }
  s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(\1)/
}
