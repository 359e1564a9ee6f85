set "::so::activity(u_unit.gate.ENA)" {1e+07}
