source flow/setup.tcl
read_db $build/place/place.odb

# BROKEN CHAIN
# One scan flop's scan input is taken off the chain and left open.
set flop [[ord::get_db_block] findInst {u_cache.entry_key[0][0]$_DFFE_PP_}]
set pin [$flop findITerm SI]
puts "[$flop getName]/SI taken off net [[$pin getNet] getName]"
$pin disconnect

save_stage place
