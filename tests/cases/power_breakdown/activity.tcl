set "::so::activity(clk)" {2.4e+09 0.5}
set "::so::activity(u_unit.gate.ENA)" {1e+07 0.25}
