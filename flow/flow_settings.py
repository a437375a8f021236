import re


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*(;#.*)?$", line)
            if not found:
                continue
            value = found.group(2).strip("{}").split()
            numbers = []
            for word in value:
                try:
                    numbers.append(float(word))
                except ValueError:
                    numbers = None
                    break
            if numbers is None:
                settings[found.group(1)] = " ".join(value)
            elif len(numbers) == 1 and not found.group(2).startswith("{"):
                settings[found.group(1)] = numbers[0]
            else:
                settings[found.group(1)] = numbers
    return settings
