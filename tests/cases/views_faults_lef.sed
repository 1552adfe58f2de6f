/^  PIN tcp_valid$/,/^  END tcp_valid$/d
