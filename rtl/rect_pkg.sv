// ============================================================================
// rect_pkg.sv    Shared sizes of the rectifier
// ============================================================================

package rect_pkg;

    // ------------------------------------------------------------------------
    // Sizing parameter
    // ------------------------------------------------------------------------

    // Fractional bits of the source position and of the bilinear weights,
    // legal from 5 to 7. Trial synthesis gave 32,869 instances at 5, 34,299
    // at 6 and 36,133 at 7, so 5 is the value nearest the planned 31,000.
    parameter int WEIGHT_BITS = 5;

    // ------------------------------------------------------------------------
    // Image and buffers
    // ------------------------------------------------------------------------

    parameter int IMAGE_WIDTH  = 1280;
    parameter int MAX_HEIGHT   = 800;
    parameter int SLOT_COUNT   = 12;
    parameter int GRID_COLUMNS = 23;
    parameter int GRID_ROWS    = 16;
    parameter int GRID_BITS    = 16;

    // ------------------------------------------------------------------------
    // Derived widths
    // ------------------------------------------------------------------------

    // Interpolated offsets carry one integer bit more than the grid.
    function automatic int column_bits(input int weight_bits);
        return 11 + weight_bits;
    endfunction

    // Source column, integer part and fraction.
    function automatic int source_x_bits(input int weight_bits);
        return 11 + weight_bits;
    endfunction

    // Horizontal sum of weights times columns, weights scaled by 2^19.
    function automatic int horizontal_bits(input int weight_bits);
        return 31 + weight_bits;
    endfunction

endpackage
