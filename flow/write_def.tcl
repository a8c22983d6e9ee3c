# Layout as DEF

read_db $::env(DEF_SOURCE)
write_def $::env(DEF_OUTPUT)
puts "def: wrote $::env(DEF_OUTPUT)"
