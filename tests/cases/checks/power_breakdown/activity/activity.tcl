set "::so::activity(u_block.count\[0\]\$_DFF_PN0_.CLK)" {2e+08 0.5}
set "::so::activity(u_block.count\[0\]\$_DFF_PN0_.Q)" {5e+07 0.5}
