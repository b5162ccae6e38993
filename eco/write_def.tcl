# DEF of an ECO database, for checks that read DEF
read_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
