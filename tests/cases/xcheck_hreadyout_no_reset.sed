0,/hreadyout_q <= 1'b1;/s//hreadyout_q <= hreadyout_q;/
