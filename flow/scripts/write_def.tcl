# Placed DEF for the early sign-off run

read_db $::env(IWF_ODB)
write_def $::env(IWF_DEF)
puts "write_def: $::env(IWF_DEF)"
