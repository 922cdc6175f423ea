# Swaps the places of two pins of a DEF, which is given twice
FNR == 1 { pass++ }
/^PINS / { in_pins = 1 }
/^END PINS/ { in_pins = 0 }
in_pins && $1 == "-" { current = $2 }
in_pins && (current == first || current == second) && /PLACED|FIXED/ {
  match($0, /\( *-?[0-9]+ +-?[0-9]+ *\)/)
  if (pass == 1) {
    place[current] = substr($0, RSTART, RLENGTH)
    next
  }
  other = current == first ? second : first
  $0 = substr($0, 1, RSTART - 1) place[other] substr($0, RSTART + RLENGTH)
}
pass == 2 { print }
