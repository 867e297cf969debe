# Open scan link

# Tie the scan input of the first scan flop low
# Spare flops have their scan inputs tied already, so the edit passes over them, with the hold space as the
# mark that it was made.
/\.SI(spare_/b
/\.SI(/{
  x
  /^done$/{
    x
    b
  }
  s/.*/done/
  x
  s/\.SI([^)]*)/.SI(1'b0)/
}
