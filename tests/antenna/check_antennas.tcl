# check_antennas on a test layout with a given cell LEF; prints the number of violating nets
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(DEF)
puts "antenna nets: [check_antennas]"
