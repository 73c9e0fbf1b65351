# Takes the logic cells and the tie cell of the second spare group out of the
# layout; its flop stays, since a chain runs through it
/^    - spare_[a-z]*01_\(nand\|nor\|inv\|ao22\|buf\|tie\)[0-9]* /d
