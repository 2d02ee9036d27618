s/(marks_remain | debt_pending)/(marks_remain)/
