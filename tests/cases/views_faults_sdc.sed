s/\[get_ports {tcp_valid}\]/[get_ports {tcp_vallid}]/
