# expect: net _013044_ would have 2 drivers
connect spare_06_02_buf_0/X _013044_
