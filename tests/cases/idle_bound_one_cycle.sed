s/ || (\$past(|busy) \&\& !tec_req_ready))/)/
