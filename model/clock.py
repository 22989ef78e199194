CLK_PERIOD_PS = 914
REG_PERIOD_PS = 5000
REG_FIRST_PS = 1234


def clk_time(n, clk_period_ps=CLK_PERIOD_PS):
    return clk_period_ps // 2 + n * clk_period_ps


def reg_time(m, reg_period_ps=REG_PERIOD_PS, reg_first_ps=REG_FIRST_PS):
    return reg_first_ps + m * reg_period_ps


def edges(clk_period_ps=CLK_PERIOD_PS, reg_period_ps=REG_PERIOD_PS, reg_first_ps=REG_FIRST_PS):
    """Yield ('clk', n, t_ps) and ('reg', m, t_ps) rising edges in time order."""
    n = 0
    m = 0
    clk_next = clk_time(0, clk_period_ps)
    reg_next = reg_first_ps
    while True:
        if clk_next == reg_next:
            raise ValueError('clk and reg_clk edges coincide at %d ps' % clk_next)
        if clk_next < reg_next:
            yield ('clk', n, clk_next)
            n += 1
            clk_next += clk_period_ps
        else:
            yield ('reg', m, reg_next)
            m += 1
            reg_next += reg_period_ps
