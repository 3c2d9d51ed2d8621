# CI time

CI (`.ci/run`, which calls `make ci`) ran once in a clean clone of commit b5c3f23 with an empty build folder, on 15 cores that full-size runs shared the whole time (load average 19.8 at the start and 14.3 at the end).

| Step | Ended at | Note |
|---|---|---|
| packages, engine build | | within the first minute |
| `make test` (146 tests) | 1,207 s | beside the stock flow |
| planted faults (6 of 6 caught) | 1,840 s | beside the stock flow and the tool's run |
| stock flow of `linkctl_mini` from an empty folder | 1,207 s | 20 minutes |
| the tool end to end on `linkctl_mini` (`ci-blocks`) | 1,840 s | 633 s, every bar met |
| whole run | 1,845 s | 31 minutes |

    CI load at the start:  22:35:14 up 16:37,  0 users,  load average: 19.80, 21.96, 20.56
    ci: stock flow of linkctl_mini ended with status 0 at 1207 s
    ci: tool run on linkctl_mini ended with status 0 at 1840 s
    CI time: 1845 s on 15 cores

The stock flow decides the time. On an idle machine it is expected to be shorter, but that was not measured, so whether CI meets the twenty minutes aimed at is open. The reduced configuration, `linkctl_lite`, took about 17 minutes of stock flow alone in earlier CI runs and is no longer part of CI.
