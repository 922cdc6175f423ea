# Moves one pin of a DEF to the middle of the south edge
/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && $1 == "-" { current = $2 }
/^DIEAREA/ { die_x = $7 / 2 }
in_pins && current == pin && /PLACED|FIXED/ {
  sub(/\( *-?[0-9]+ +-?[0-9]+ *\) *[NSEW]+/, "( " int(die_x) " 0 ) N")
}
{ print }
