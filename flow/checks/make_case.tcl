# Bad input for a check: a good database with one case applied

read_db $::env(ESF_CASE_BASE)
set block [ord::get_db_block]
source $::env(ESF_CASE_SCRIPT)
write_db $::env(ESF_CASE_DB)
