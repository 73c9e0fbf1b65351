# ctl_rvalid loses its reset value
s/ctl_rvalid <= 1'b0;/ctl_rvalid <= ctl_rvalid;/
