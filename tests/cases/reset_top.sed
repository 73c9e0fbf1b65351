# reg_ack is never cleared on the register side, neither by its reset nor after
# an access. Revision D's register port also clears it in every cycle that its
# clock gate opens, which hides a lost reset value, so every clear goes.
s/reg_ack <= 1'b0;/reg_ack <= reg_ack;/
