# a LOAD is reported once its page ends, while beats of its reads may still be out
s/^  assign track_report = pages_finished != 3'd0 && track_out != track_head && !head_reading;$/  assign track_report = pages_finished != 3'd0 \&\& track_out != track_head;/
