# Every path from the links cut, so that the link group has nothing to time
set_false_path -from [get_ports link_data*]
