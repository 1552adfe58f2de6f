s/ \&\& !r2t_mark\[s\] \&\& !ingress_held\[s\]$/ \&\& !r2t_mark[s]/
