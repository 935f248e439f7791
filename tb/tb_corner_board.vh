// MAC and trace corner cases

    task run_corner_board(input integer mask);
        begin
            if (mask != 0)
                $fatal(1, "no board corner case is built yet");
        end
    endtask
