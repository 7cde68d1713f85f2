s/^\(  \(PIN\|END\) \)ant_data\[0\]$/\1chain_in_data[0]/
t
s/^\(  \(PIN\|END\) \)chain_in_data\[0\]$/\1ant_data[0]/
