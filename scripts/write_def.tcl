# A stage's database written out as DEF

read_db $::env(FLOW_DB)
write_def $::env(DEF_OUT)
