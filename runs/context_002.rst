Context run 002: the indexer views of release 1.3 against flat timing
====================================================================

``make context-check`` ran in the release run (``runs/release_004.rst``),
after ``make handoff`` had written the indexer's views, the context SDCs of
both modes and the flat per port files from the layouts of runs slice_011
and indexer_019. The method is that of ``runs/context_001.rst``.

::

    mode  corner check difference  port                     flat      views
    func  SS     setup       -2.8  key_data[14]           119.20     116.40
    func  SS     hold         2.2  scan_in[3]             163.10     165.30
    func  FF     setup       -2.9  key_data[14]           273.20     270.30
    func  FF     hold         2.0  key_data[14]            70.74      72.77
    shift SS     setup       -3.0  key_data[14]          5630.00    5627.00
    shift SS     hold         2.2  scan_in[3]             163.10     165.30
    shift FF     setup       -3.0  key_data[14]          5784.00    5781.00
    shift FF     hold         2.0  key_data[14]            70.74      72.77
    listed func  *      setup apb_rst_n             2 ports
    listed shift *      setup apb_rst_n             2 ports
    listed shift *      setup core_rst_n            2 ports
    listed shift *      setup scan_in[*]           36 ports
    CONTEXT PASS (tolerance 10.0 ps)

Every top port's slack through the views and the context SDC lies within
3.0 ps of flat timing at SS and FF in both modes, but for the 42 listed rows,
whose causes ``constraints/indexer_context_differences.txt`` states (as in
context_001). The same result came from the release run of commit
``405ffb7`` on the same layouts. The check's failure on a bad input was shown
in context_001 and not repeated.
