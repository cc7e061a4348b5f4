# expect: net _001362_ would have 2 drivers
connect spare_06_08_buf_0/X _001362_
