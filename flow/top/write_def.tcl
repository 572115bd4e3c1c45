read_db $::env(TOP_DB)
file mkdir [file dirname $::env(TOP_DEF)]
write_def $::env(TOP_DEF)
