/^    pin("tcp_valid") {$/,/^    }$/d
