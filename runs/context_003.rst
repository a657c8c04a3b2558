Context run 003: the indexer views of release 1.3.1 against flat timing
======================================================================

``make context-check`` ran in the release run (``runs/release_005.rst``),
after ``make handoff`` had written the indexer's views, the context SDCs of
both modes and the flat per port files from the layouts of runs slice_011
and indexer_020. The method is that of ``runs/context_001.rst``.

::

    mode  corner check difference  port                     flat      views
    func  SS     setup       -3.9  key_data[14]           102.10      98.19
    func  SS     hold         2.9  key_data[14]           148.10     151.00
    func  FF     setup       -3.5  key_data[14]           269.80     266.30
    func  FF     hold         2.5  key_data[14]            72.43      74.89
    shift SS     setup       -4.0  key_data[14]          5613.00    5609.00
    shift SS     hold         2.9  key_data[14]           148.10     151.00
    shift FF     setup       -4.0  key_data[14]          5781.00    5777.00
    shift FF     hold         2.5  key_data[14]            72.43      74.89
    listed func  *      setup apb_rst_n             2 ports
    listed shift *      setup apb_rst_n             2 ports
    listed shift *      setup core_rst_n            2 ports
    listed shift *      setup scan_in[*]           36 ports
    CONTEXT PASS (tolerance 10.0 ps)

Every top port's slack through the views and the context SDC lies within
4.0 ps of flat timing at SS and FF in both modes (3.0 ps on release 1.3's
layouts), but for the same 42 listed rows, whose causes
``constraints/indexer_context_differences.txt`` states. The check's failure
on a bad input was shown in context_001 and not repeated.
