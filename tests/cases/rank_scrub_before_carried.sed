s#assign entry_flast = debt_hit ? debt_value : own_half_cut ? write_flast\[in_flow\[4\]\] : finish;#assign entry_flast = own_half_cut ? write_flast[in_flow[4]] : debt_hit ? debt_value : finish;#
