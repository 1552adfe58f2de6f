s/assign r2t_pending = r2t_full\[r2t_next\] \&\& !r2t_sent\[r2t_next\] \&\& r2t_age\[r2t_next\] >= 3'd4;/assign r2t_pending = r2t_full[r2t_next] \&\& !r2t_sent[r2t_next] \&\& r2t_age[r2t_next] >= 3'd3;/
s/assign r2t_older = r2t_age\[r2t_next\] == 3'd5;/assign r2t_older = r2t_age[r2t_next] >= 3'd4;/
