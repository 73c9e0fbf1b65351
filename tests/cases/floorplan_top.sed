# Damage to a copy of the top's placed DEF, one fault for each floorplan rule

# outline: a wider die
s/^DIEAREA ( 0 0 ) ( [0-9]* /DIEAREA ( 0 0 ) ( 900000 /

# orientation: u_slice_3 mirrored about the x axis
s/^\(    - u_slice_3 mre_slice + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/

# pin sides: cpy_valid[0] in front of slice 1, fab_valid on the south edge
/^    - cpy_valid\[0\] + NET/,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 150000 /
/^    - fab_valid + NET/,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 200 )/

# layers: rst_n on M8
/^    - rst_n + NET/,/LAYER/s/LAYER M[0-9]/LAYER M8/

# keep-out: the first placed cell inside slice 0
0,/+ PLACED (/s/+ PLACED ( [0-9]* [0-9]* )/+ PLACED ( 5000 5000 )/

# reservation: every second M7 band removed, and an M7 strap over slice 0's band
/^BLOCKAGES/,/^END BLOCKAGES/{/LAYER M7/{n;d}}
0,/NEW M7 [0-9]* + SHAPE STRIPE/{/NEW M7 [0-9]* + SHAPE STRIPE/a\
      NEW M7 544 + SHAPE STRIPE ( 52785 0 ) ( 52785 100000 )
}

# chains: a chain 0 flop moved to reg_clk, and a chain 1 flop renamed into a synchronizer
s/ ( u_intake\.credit\\\[0\\\]\$_DFF_P_ CLK )//
/^    - reg_clk ( PIN reg_clk )/s/( PIN reg_clk )/( PIN reg_clk ) ( u_intake.credit\\[0\\]$_DFF_P_ CLK )/
s/u_reg_port\.reg_rdata\\\[0\\\]\$_DFFE_PP_/u_reg_port.u_answer_sync.u_stage9/g
