// Corner cases at the top level

`include "tb_corner_solver.vh"
`include "tb_corner_board.vh"

    integer corner_mask;
    integer corner_failed;
    initial begin
        corner_mask   = 0;
        corner_failed = 0;
    end

    // Bits 0 to 7 select the solver cases, bits 8 to 15 the board cases.
    task run_corner;
        begin
            if ((corner_mask >> 16) != 0)
                $fatal(1, "corner mask %0h selects a case that is not built", corner_mask);
            run_corner_solver(corner_mask & 32'hFF);
            run_corner_board((corner_mask >> 8) & 32'hFF);
            $display("[tb] %0t corner cases done, %0d failed", $time, corner_failed);
            if (corner_failed != 0)
                errors = errors + corner_failed;
        end
    endtask
