# swaps the flops at positions 10 and 11 of chain 3 in a chain list, which the scan shift check must
# then reject
$1 == 3 && $2 == 10 { name[10] = $3 }
$1 == 3 && $2 == 11 { name[11] = $3 }
{ line[NR] = $0 }
END {
  for (number = 1; number <= NR; number++) {
    text = line[number]
    split(text, field, " ")
    if (field[1] == 3 && field[2] == 10) {
      text = field[1] " " field[2] " " name[11] " " field[4] " " field[5]
    } else if (field[1] == 3 && field[2] == 11) {
      text = field[1] " " field[2] " " name[10] " " field[4] " " field[5]
    }
    print text
  }
}
