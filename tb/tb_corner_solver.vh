// Solver corner cases

    task run_corner_solver(input integer mask);
        begin
            if (mask != 0)
                $fatal(1, "no solver corner case is built yet");
        end
    endtask
