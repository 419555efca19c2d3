source flow/setup.tcl
read_db $build/place/place.odb

# OPEN SUPPLY PIN
# The power pin of one logic cell is taken off VDD.
set inst [[ord::get_db_block] findInst {u_cache.entry_key[0][0]$_DFFE_PP_}]
[$inst findITerm VDD] disconnect
puts "[$inst getName]/VDD taken off its net"

save_stage place
