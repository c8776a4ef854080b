# the partition is a block again for detailed routing and every later stage
[[ord::get_db] findMaster cca_segment] setType BLOCK
