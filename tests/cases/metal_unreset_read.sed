# Ties the reset of the read data register's bit 1 high, so that the
# register keeps its unknown start value until a read loads it.
/hrdata_q\[1\]\$_DFFE/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
