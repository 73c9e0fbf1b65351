# Every buffer of the top netlist becomes the weakest one, so the spine overruns its share of the slice budgets
s/BUFx[0-9a-z]*_ASAP7_75t_\(R\|L\|SL\) /HB1xp67_ASAP7_75t_R /g
