# Repair effort, as at the clock tree stage
set setup_repair_tns 30
