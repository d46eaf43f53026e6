hierarchy -top redm_antenna
proc

# the issue_used gate, the rotator and both packers
cd redm_antenna
select -set region w:issue_used %ci*:+[A,B,Y] c:* %i c:u_rotator c:u_pilot_packer c:u_data_packer
submod -name read_path @region
cd

hierarchy -top read_path
flatten

# a net of the region read outside it would add a port here
select -assert-count 8 read_path/i:*
select -assert-count 8 read_path/o:*
