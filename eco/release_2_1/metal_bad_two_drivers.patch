# expect: net _020609_ would have 2 drivers
connect spare_04_01_buf_0/X _020609_
