# CLUSTER CONTENTS
# Kind and count of each cluster. Every input is tied low at the cluster's tie cells and every
# output is left open, so a spare draws only leakage and its flops sit in reset with no clock.
set spare_contents {
  sdfrtp_1 6
  nand2_1 12
  nor2_1 8
  inv_1 8
  a21oi_1 4
  o21ai_1 4
  mux2_1 2
  xor2_1 4
  buf_2 4
  buf_8 2
  dlygate4sd3_1 4
  diode_2 4
}
set spare_rows 4

# TAP POINTS
# Buffers on a grid over the registers, so that a fix can tap any register's output within
# about 75 um and leave the register only a short stub.
set spare_tap_contents {
  buf_2 4
  buf_8 1
}
set spare_tap_rows 1
